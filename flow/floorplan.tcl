source [file dirname [info script]]/common.tcl

read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design mce
read_mode_sdc func
set_dont_use_cells

# netlist clean-up
# ABC's buffers are removed here and rebuilt by repair_design on placed cells.
remove_buffers
source $project_dir/flow/scan_replace.tcl

# outline
# The core is 3:2 with its long edge south, sized so that every instance
# (scan cells and macros, before taps and repair) fills 56% of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set core_area [expr {$instance_area / 0.56}]
# An even number of rows makes 1.5 times the height a whole number of sites,
# so the core is exactly 3:2.
set core_height [expr {round(sqrt($core_area / 1.5) / 0.54) * 0.54}]
set core_width [expr {1.5 * $core_height}]
# The margins (60 sites and 8 rows) keep the die at 3:2 as well.
set margin_x 3.24
set margin_y 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: instances %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $instance_area $core_width $core_height [expr {100.0 * $instance_area / ($core_width * $core_height)}]]

source $project_dir/flow/macros.tcl

source $project_dir/flow/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# port buffers
# buffer_ports leaves out inputs under case analysis, so scan_en gets its own.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port_buffer -net_name scan_enable

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 -halo_width_y 2.0

source $project_dir/flow/pdn.tcl

write_stage 2_floorplan
