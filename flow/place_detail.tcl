source [file dirname [info script]]/common.tcl

load_stage $flow_dir/3_2_scan.odb
read_mode_sdc func
set_dont_use_cells
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# port buffers beside their pins
# The placer may put a port's buffer anywhere along the wire between the pin
# and its logic. In the clean rebuild of release 1.0.1 it left the buffers of
# m_axi_awaddr beside their registers, 95 um from the pins, and the ports
# read up to 168.8 ps of slew at SS at the global route (limit 150). Each
# buffer moves to its pin, so that the long wire lies on the logic side,
# where the slew repair below can buffer it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}] \
    [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  incr moved
}
puts "place_detail: $moved port buffers moved beside their pins"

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
