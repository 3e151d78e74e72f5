set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# the database keeps the brackets of generate blocks escaped
proc find_macro {master name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string map {\\ {}} [$inst getName]] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master are named $name"
  }
  return [lindex $found 0]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

# Core-relative lower-left corners are rounded to the site (0.054 um) and to
# 2.16 um, eight rows and 45 M4 tracks, so that the M4 pins lie on their
# tracks. Pins between tracks had no access, and the detailed router stopped
# on them (DRT-0255).
proc put_macro {inst x y orientation} {
  global core_x core_y
  set x [expr {round($x / 0.054) * 0.054 + $core_x}]
  set y [expr {round($y / 2.16) * 2.16 + $core_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

lassign [macro_size fakeram7_128x64] bank_width bank_height
lassign [macro_size fakeram_256x128] turn_width turn_height
lassign [macro_size fakeram7_256x32] vector_width vector_height
lassign [macro_size fakeram_256x64] ring_width ring_height

# window groups
# Each group is two columns of four banks. The pins are on the left edge, so
# the west column is mirrored and both face the channel, where the bank-side
# registers are placed. Banks 0 to 3 stand in the west column, 4 to 7 east.
# Stacked banks stand one rounding step (2.16 um) apart: with no gap, the
# router's wire into the lowest read-data pin of each upper bank came too
# close to the lower bank's M4 blockage, 12 M4 spacing misses that it could
# not mend in 60 passes (run drt-l3-e).
set bank_channel 14.0
set bank_gap 2.16
set bank_pitch [expr {$bank_height + $bank_gap}]
set group_width [expr {2 * $bank_width + $bank_channel}]
set group_height [expr {4 * $bank_height + 3 * $bank_gap}]
set top_strip 8.1
set group_y [expr {$core_height - $top_strip - $group_height}]

set turn_channel 12.0
set turn_x [expr {$core_width - 2 * $turn_width - $turn_channel}]
set backward_x [expr {$turn_x - 10.8 - $group_width}]

foreach direction {fwd bwd} group_x [list 0.0 $backward_x] {
  for {set bank 0} {$bank < 8} {incr bank} {
    set inst [find_macro fakeram7_128x64 u_est.u_window.g_bank\[$bank\].u_$direction.u_macro]
    set y [expr {$group_y + ($bank % 4) * $bank_pitch}]
    if {$bank < 4} {
      put_macro $inst $group_x $y MY
    } else {
      put_macro $inst [expr {$group_x + $bank_width + $bank_channel}] $y R0
    }
  }
}

# corner turn
# The pair stands at the north-east corner over the warp, facing a channel
# for the slicer's staging row and plane gather.
set turn_y [expr {$core_height - $top_strip - $turn_height}]
put_macro [find_macro fakeram_256x128 u_wrp.u_slicer.u_turn0.u_macro] $turn_x $turn_y MY
put_macro [find_macro fakeram_256x128 u_wrp.u_slicer.u_turn1.u_macro] [expr {$turn_x + $turn_width + $turn_channel}] $turn_y R0

# lower band
# The vector rows sit under the west half of the SAD array next to vsel, and
# the source-tile ring under the backward group next to the warp. Both pairs
# face a channel and stand in the middle of the band's height.
set band_height [expr {$group_y - 2.0}]
set vector_channel 8.1
set vector_center [expr {0.36 * $core_width}]
set vector_y [expr {max(8.1, ($band_height - $vector_height) / 2)}]
set vector_x [expr {$vector_center - $vector_width - $vector_channel / 2}]
put_macro [find_macro fakeram7_256x32 u_est.u_vsel.u_row0.u_macro] $vector_x $vector_y MY
put_macro [find_macro fakeram7_256x32 u_est.u_vsel.u_row1.u_macro] [expr {$vector_x + $vector_width + $vector_channel}] $vector_y R0

set ring_channel 10.8
set ring_center [expr {0.70 * $core_width}]
set ring_y [expr {max(8.1, ($band_height - $ring_height) / 2)}]
set ring_x [expr {$ring_center - $ring_width - $ring_channel / 2}]
put_macro [find_macro fakeram_256x64 u_wrp.u_warp.u_ring_even.u_macro] $ring_x $ring_y MY
put_macro [find_macro fakeram_256x64 u_wrp.u_warp.u_ring_odd.u_macro] [expr {$ring_x + $ring_width + $ring_channel}] $ring_y R0

if {$group_y - 2.0 < $ring_y + $ring_height || $group_y - 2.0 < $vector_y + $vector_height} {
  error "macros: the lower band is too low for the ring and vector memories"
}
