source [file dirname [info script]]/common.tcl

load_stage $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_dont_use_cells
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5

# The trunk takes M6-M7. Leaf nets count as signals for the router, and are
# held to M2-M5 by a second pass below.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_macro_extension 2

pin_access
global_route -congestion_iterations 50 -allow_congestion -verbose \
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
