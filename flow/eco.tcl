source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_leaves.tcl
source [file dirname [info script]]/leaf_guides.tcl

# Repair on the routed database
# The routed wires differ from the global routes, so slew, capacitance,
# setup and hold are repaired once more on parasitics extracted from the
# routed wires. New and resized cells are legalized with the others locked.
# The router is then run afresh on a new global route: in run eco-l3-b, a
# detailed route that kept the unchanged nets' wires reported 1.2 million
# violations in its first pass. A fresh route changes every wire, so the
# repair keeps margins for it.
load_stage $flow_dir/5_2_route.odb
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7
# estimates for the nets that the repair makes
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# parasitics of the routed wires, one extraction read at both corners
proc extract_routed {name} {
  global flow_dir platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/$name.spef
  }
}

proc report_misses {label} {
  puts "eco: $label"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
  foreach {delay corner} {max slow min fast min slow} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    set path [lindex $paths 0]
    if {$path eq ""} {
      error "eco: no $delay path at $corner"
    }
    puts [format "eco: %s %s worst slack %.1f ps at %s" $label "$delay/$corner" \
      [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
  }
}

extract_routed 5_2_route
report_misses "before repair"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# clock drivers sized up and long clock nets split, on the extracted
# parasitics (flow/clock_leaves.tcl), with a 60 ps target at SS
size_clock_drivers 60.0 2 {}
split_clock_nets 60.0 {} eco
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 6 -max_utilization 70 -max_buffer_percent 10
# the hold buffers' nets, electrically
repair_design -slew_margin 15 -cap_margin 15

# Unchanged cells are locked while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr new_cells
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed_cells
  }
}
puts "eco: $new_cells cells added, $changed_cells resized or moved"
global_connect

# every signal and clock wire goes, and the design is routed afresh
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets removed"
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
file delete -force $flow_dir/reports/5_3_congestion.rpt
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05
set_macro_extension 2
global_route -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $flow_dir/reports/5_3_congestion.rpt
check {![file exists $flow_dir/reports/5_3_congestion.rpt]} "the new global route has no overflow"
lower_leaf_guides
set_routing_layers -signal M2-M7
detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $flow_dir/reports/5_3_eco_drc.rpt
check {![catch {check_placement -verbose}]} "placement is legal after the ECO"
write_stage 5_3_eco

extract_routed 5_3_eco
report_misses "after repair"
if {$failures > 0} {
  exit 1
}
