source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_leaves.tcl

# Repair on the routed database
# The hold buffers of the last repair at global route came after the last
# electrical repair, and the routed wires differ from the global routes, so
# slew, capacitance, hold and setup are repaired once more on parasitics
# extracted from the routed wires. Only new and resized cells move, and only
# the nets that they touch are routed again.
load_stage $flow_dir/5_2_route.odb
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7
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
global_route -start_incremental

# clock drivers sized up and long clock nets split, on the extracted
# parasitics (flow/clock_leaves.tcl), with a 60 ps target at SS
size_clock_drivers 60.0 2 {}
split_clock_nets 60.0 {} eco
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin 4 -max_utilization 70
repair_timing -setup -setup_margin 0 -max_utilization 70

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

# every net whose pins changed or moved is routed again
set changed {}
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr new_cells
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $new_cells cells added, [dict size $changed] nets routed again"
global_connect
global_route -end_incremental
source [file dirname [info script]]/leaf_guides.tcl
lower_leaf_guides
set_routing_layers -signal M2-M7
# The full route stood at 12 M4 spacing misses from its 5th pass to its 64th,
# half an hour in all, so the ECO stops after 16 passes.
detailed_route -droute_end_iter 16 -verbose 1 \
  -output_drc $flow_dir/reports/5_3_eco_drc.rpt
check {![catch {check_placement -verbose}]} "placement is legal after the ECO"
write_stage 5_3_eco

extract_routed 5_3_eco
report_misses "after repair"
if {$failures > 0} {
  exit 1
}
