source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/leaf_guides.tcl

load_stage $flow_dir/5_1_grt.odb
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M7
raise_trunk_guides
lower_leaf_guides
detailed_route \
  -droute_end_iter 64 -verbose 1 \
  -output_drc $flow_dir/reports/5_2_route_drc.rpt \
  -output_maze $flow_dir/logs/5_2_maze.log

# ASAP7's technology LEF has no antenna rules, so this is a formality here.
check_antennas -report_file $flow_dir/reports/5_2_antennas.rpt
write_stage 5_2_route
