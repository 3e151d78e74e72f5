source [file dirname [info script]]/common.tcl

load_stage $flow_dir/4_1_tree.odb
set_dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5

# constraints again with the tree built
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Shift paths get hold repair too, so the enable is left free while repairing.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 5 -max_utilization 70 -max_buffer_percent 25

global_connect
detailed_placement
optimize_mirroring
check {![catch {check_placement -verbose}]} "placement is legal"
write_stage 4_cts

source $project_dir/flow/report_cts.tcl
if {$failures > 0} {
  exit 1
}
