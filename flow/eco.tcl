source [file dirname [info script]]/common.tcl

load_stage $flow_dir/5_2_route.odb
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "eco: before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end

# Slew and capacitance misses come from hold buffers that were added after the
# last electrical repair, so both repairs run once more on the routed
# parasitics.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin 2 -max_utilization 70
repair_timing -setup -setup_margin 0 -max_utilization 70
detailed_placement

# every net whose pins changed or moved is routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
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
puts "eco: [dict size $changed] nets rerouted"
global_connect
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $flow_dir/reports/5_3_eco_drc.rpt
check {![catch {check_placement -verbose}]} "placement is legal after the ECO"
write_stage 5_3_eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "eco: after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {$failures > 0} {
  exit 1
}
