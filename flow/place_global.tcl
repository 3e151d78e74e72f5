source [file dirname [info script]]/common.tcl

load_stage $flow_dir/2_floorplan.odb
read_mode_sdc func
set_dont_use_cells
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5

set place_density 0.62

# A first pass without the pins gives the locations for the chains and the
# scan enable tree, and then the pins are placed next to their cells.
global_placement -skip_io -density $place_density
source $project_dir/flow/scan_stitch.tcl
source $project_dir/flow/scan_enable_tree.tcl
global_connect
source $project_dir/flow/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

global_placement -timing_driven -routability_driven -density $place_density
global_connect
write_stage 3_2_scan

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
lassign [slvt_share] slvt total
puts [format "place_global: SLVT %d of %d cells (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
