source [file dirname [info script]]/common.tcl

load_stage $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_dont_use_cells
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5

# The tree's double-spacing rule is dropped. With it the router gave up the
# rule net by net, in several minutes of rerouting each, where the trunk
# crosses the window groups' buses.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "route_global: rule dropped on $ndr_nets clock nets"

# The trunk takes M6-M7. The router counts leaf nets as signals, so they may
# reach M6-M7 too, and the report counts those that do.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_macro_extension 2

# The window groups' read buses leave over the inner bank columns on M6 alone,
# where the trunk also crosses, so M6 and M7 keep nearly all their tracks.
set_global_routing_layer_adjustment M6-M7 0.05

global_route -congestion_iterations 20 -allow_congestion -verbose \
  -congestion_report_file $flow_dir/reports/5_1_congestion.rpt

# repair on global-route parasitics
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 5 -max_utilization 70 -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_1_congestion_timing.rpt

global_connect
check {![catch {check_placement -verbose}]} "placement is legal"
write_stage 5_1_grt

source $project_dir/flow/report_route.tcl
if {$failures > 0} {
  exit 1
}
