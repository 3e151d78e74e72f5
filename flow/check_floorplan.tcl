source [file dirname [info script]]/common.tcl

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/3_2_scan.odb"}]
load_stage $check_db
read_mode_sdc func

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
check {abs($die_ratio - 1.5) < 0.005} [format "die is 3:2 with its long edge south (%.3f)" $die_ratio]
check {abs($core_ratio - 1.5) < 0.005} [format "core is 3:2 (%.3f)" $core_ratio]

# Utilization is judged on the floorplan's own database: cells that repair
# adds later are not part of the target.
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$flow_dir/2_floorplan.odb"}]
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set instance_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE"} {
    set instance_area [expr {$instance_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $instance_area / ([microns [$floorplan_core dx]] * [microns [$floorplan_core dy]])}]
check {abs($utilization - 56.0) <= 1.0} [format "utilization of cells and macros over the core at the floorplan is 56%% within a point (%.2f%%)" $utilization]
check {[$floorplan_core dx] == [$core dx] && [$floorplan_core dy] == [$core dy]} "the core has kept its floorplan size"
odb::dbDatabase_destroy $floorplan

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# macros
set planned {
  u_est.u_window.g_bank[0].u_fwd.u_macro MY  u_est.u_window.g_bank[4].u_fwd.u_macro R0
  u_est.u_window.g_bank[1].u_fwd.u_macro MY  u_est.u_window.g_bank[5].u_fwd.u_macro R0
  u_est.u_window.g_bank[2].u_fwd.u_macro MY  u_est.u_window.g_bank[6].u_fwd.u_macro R0
  u_est.u_window.g_bank[3].u_fwd.u_macro MY  u_est.u_window.g_bank[7].u_fwd.u_macro R0
  u_est.u_window.g_bank[0].u_bwd.u_macro MY  u_est.u_window.g_bank[4].u_bwd.u_macro R0
  u_est.u_window.g_bank[1].u_bwd.u_macro MY  u_est.u_window.g_bank[5].u_bwd.u_macro R0
  u_est.u_window.g_bank[2].u_bwd.u_macro MY  u_est.u_window.g_bank[6].u_bwd.u_macro R0
  u_est.u_window.g_bank[3].u_bwd.u_macro MY  u_est.u_window.g_bank[7].u_bwd.u_macro R0
  u_wrp.u_slicer.u_turn0.u_macro MY          u_wrp.u_slicer.u_turn1.u_macro R0
  u_est.u_vsel.u_row0.u_macro MY             u_est.u_vsel.u_row1.u_macro R0
  u_wrp.u_warp.u_ring_even.u_macro MY        u_wrp.u_warp.u_ring_odd.u_macro R0
}
check {[llength $macros] == 22} "22 macros ([llength $macros])"
set grid [$tech getManufacturingGrid]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set boxes {}
set turned {}
set off_grid {}
set off_rows {}
set outside {}
set loose {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  dict set boxes $name $box
  if {![dict exists $planned $name] || [dict get $planned $name] ne [$inst getOrient]} {
    lappend turned "$name [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
    lappend off_grid $name
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend off_rows $name
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside $name
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend loose $name
  }
}
check {[llength $turned] == 0} "every macro has its planned orientation, facing its channel ($turned)"
check {[llength $off_grid] == 0} "every macro is on the manufacturing grid ($off_grid)"
check {[llength $off_rows] == 0} "every macro is on the site and row grid ($off_rows)"
check {[llength $outside] == 0} "every macro is inside the core ($outside)"
check {[llength $loose] == 0} "every macro is fixed ($loose)"
set names [dict keys $boxes]
set overlaps 0
for {set first 0} {$first < [llength $names]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $names]} {incr second} {
    set a [dict get $boxes [lindex $names $first]]
    set b [dict get $boxes [lindex $names $second]]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
check {$overlaps == 0} "no two macros overlap ($overlaps)"

# keep-outs
# Rows stop 2 um short of every macro, so legal cells keep out of the halo.
set halo [expr {round(2.0 * $dbu)}]
set row_in_halo 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax] && [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]} {
      incr row_in_halo
    }
  }
}
check {$row_in_halo == 0} "no row enters a macro's 2 um halo ($row_in_halo)"

# pins
set die_width [$die dx]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    check 0 "$name is placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer [[$box getTechLayer] getName]
  if {$y == [$die yMin] || [$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  set fraction [expr {double($x - [$die xMin]) / $die_width}]
  if {[string match m_axi_ar* $name] || [string match m_axi_r* $name]} {
    set expected [expr {$side eq "south" && $fraction < 0.5}]
  } elseif {[string match m_axi_* $name]} {
    set expected [expr {$side eq "south" && $fraction > 0.5}]
  } elseif {$name in {clk rst_n field_start}} {
    set expected [expr {$side eq "south" && $fraction > 0.4 && $fraction < 0.6}]
  } elseif {[string match scan_* $name]} {
    set expected [expr {$side eq "north"}]
  } elseif {[$bterm getSigType] in {POWER GROUND}} {
    set expected [expr {$layer eq "M9"}]
  } else {
    set expected [expr {$side eq "west"}]
  }
  if {!$expected} {
    lappend misplaced "$name ($side, $layer)"
  }
  if {[$bterm getSigType] ni {POWER GROUND}} {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level < 2 || $level > 7} {
      lappend misplaced "$name on $layer"
    }
  }
}
check {[llength $misplaced] == 0} "every pin is on its planned edge and layer ([lrange $misplaced 0 9])"

# routing layers
# Signals may use M2 to M7 only, and M8 and M9 carry nothing but the grid.
set signal_min [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set signal_max [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check {$signal_min eq "M2" && $signal_max eq "M7"} "signal routing layers are $signal_min to $signal_max"
set upper_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] in {M8 M9}} {
        incr upper_signal
      }
    }
  }
}
set upper_power 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] in {M8 M9}} {
        incr upper_power
      }
    }
  }
}
check {$upper_signal == 0 && $upper_power > 0} "M8 and M9 hold only supply wires ($upper_power supply, $upper_signal other)"

# The window read bus crosses the inner bank columns on M6 alone, so only
# the grid's regular M6 straps (5.4 um pitch) may stand over them.
foreach {column pattern} {
  "forward east column" u_est.u_window.g_bank?[4-7]?.u_fwd.u_macro
  "backward west column" u_est.u_window.g_bank?[0-3]?.u_bwd.u_macro
} {
  set xmin {}
  set xmax {}
  set ymin {}
  set ymax {}
  dict for {name box} $boxes {
    if {[string match $pattern $name]} {
      lappend xmin [$box xMin]
      lappend xmax [$box xMax]
      lappend ymin [$box yMin]
      lappend ymax [$box yMax]
    }
  }
  set left [tcl::mathfunc::min {*}$xmin]
  set right [tcl::mathfunc::max {*}$xmax]
  set bottom [tcl::mathfunc::min {*}$ymin]
  set top [tcl::mathfunc::max {*}$ymax]
  set straps 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} {
          continue
        }
        if {[$shape xMin] < $right && [$shape xMax] > $left && [$shape yMin] < $top && [$shape yMax] > $bottom} {
          incr straps
        }
      }
    }
  }
  set allowed [expr {2 * int(ceil(($top - $bottom) / (5.4 * $dbu))) + 2}]
  check {$straps <= $allowed} "M6 over the $column holds only the regular straps ($straps of at most $allowed)"
}

# scan chains
set pclk_names {}
foreach cell [all_registers -clock pclk -cells] {
  dict set pclk_names [[sta::sta_to_db_inst $cell] getName] 1
}
# the next scan flop on a chain net, through the buffers that repair may add
# (long wires from a port get chains of a dozen or more)
proc next_in_chain {net depth} {
  if {$net eq "NULL" || $depth > 40} {
    return ""
  }
  foreach pin [$net getITerms] {
    if {[string match SDFH* [[[$pin getInst] getMaster] getName]] && [[$pin getMTerm] getName] eq "SI"} {
      return [$pin getInst]
    }
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "A"} {
      set found [next_in_chain [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# the net that holds the chain's output port, through buffers
proc last_net {net depth} {
  if {[llength [$net getBTerms]] > 0 || $depth > 40} {
    return $net
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "A"} {
      set found [last_net [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {[llength [$found getBTerms]] > 0} {
        return $found
      }
    }
  }
  return $net
}

set chained {}
set problems {}
set lengths {}
for {set index 0} {$index < 32} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set domains {}
  set last {}
  while {1} {
    set next [next_in_chain $net 0]
    if {$next eq ""} {
      break
    }
    if {[dict exists $chained [$next getName]]} {
      lappend problems "chain $index revisits [$next getName]"
      break
    }
    dict set chained [$next getName] $index
    dict set domains [expr {[dict exists $pclk_names [$next getName]] ? "pclk" : "clk"}] 1
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  set net [last_net $net 0]
  set reaches 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$index\]"} {
      set reaches 1
    }
  }
  if {!$reaches} {
    lappend problems "chain $index does not reach scan_out\[$index\]"
  }
  if {[llength [dict keys $domains]] != 1} {
    lappend problems "chain $index has clocks [dict keys $domains]"
  }
  if {$last ne "" && [regexp {(^|\.)stage1\$} [$last getName]]} {
    lappend problems "chain $index ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
check {[llength $problems] == 0} "32 chains run from scan_in to scan_out, one clock each, none ending on a first synchronizer stage ([lrange $problems 0 4])"
check {[dict size $chained] == $scan_flops} "every scan flop is on a chain ([dict size $chained] of $scan_flops)"
check {[tcl::mathfunc::max {*}$lengths] <= 500} "no chain is over 500 flops (longest [tcl::mathfunc::max {*}$lengths])"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
