source [file dirname [info script]]/common.tcl

load_stage $flow_dir/3_2_scan.odb
read_mode_sdc func
set_dont_use_cells
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# electrical repair
repair_design -slew_margin 10 -cap_margin 10
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# setup repair with both corners loaded; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70

global_connect
detailed_placement
optimize_mirroring
check {![catch {check_placement -verbose}]} "placement is legal"
write_stage 3_place

source $project_dir/flow/report_place.tcl
if {$failures > 0} {
  exit 1
}
