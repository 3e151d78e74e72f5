source [file dirname [info script]]/common.tcl

# A copy with one bank turned away from its channel and one APB pin moved to
# the north edge, for the floorplan check to reject.
load_stage $flow_dir/3_2_scan.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "u_est.u_window.g_bank\[2\].u_fwd.u_macro"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
set pin [lindex [[$block findBTerm psel] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]

write_db $flow_dir/broken.odb
