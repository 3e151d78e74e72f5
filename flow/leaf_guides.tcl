# Leaf clock nets below M6
# The global router gives the clock layers (M6-M7) only to nets that clock
# no register; a leaf net is routed as a signal, on M2-M7, and in run grt-l3
# 151 leaves had guides on M6-M7. A leaf drives a register, SRAM or latch
# clock pin, and a net into clock gates alone is trunk. The plan keeps
# leaves on M2-M5, so each leaf guide on M6 or M7 is moved two layers down,
# onto the layer of the same direction (M6 to M4, M7 to M5), before detailed
# routing. The guides stay connected, since a guide and the one it joins by
# a via stay on adjacent layers or on one layer.
proc leaf_guide_nets {block {want leaf}} {
  set leaves {}
  set trunk {}
  set seen {}
  set pending {}
  foreach name {clk pclk} {
    lappend pending [[$block findBTerm $name] getNet]
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set inputs 0
      set outputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
          if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
          } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
          }
        }
      }
      set buffer [expr {[$master getType] eq "CORE" && $inputs == 1 && $outputs == 1}]
      set gate [string match ICG* [$master getName]]
      if {!$buffer && !$gate} {
        set leaf 1
      }
      if {$buffer || $gate} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$leaf} {
      lappend leaves $net
    } else {
      lappend trunk $net
    }
  }
  return [expr {$want eq "leaf" ? $leaves : $trunk}]
}

# With a list of nets, their guides are lowered instead: the signal nets that
# a leaf pass routes again, which the router's range M2-M5 would otherwise
# stop (DRT-0155 on a guide on M6).
proc lower_leaf_guides {{leaves {}}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set map [dict create M6 [$tech findLayer M4] M7 [$tech findLayer M5]]
  set nets 0
  set guides 0
  if {[llength $leaves] == 0} {
    set leaves [leaf_guide_nets $block]
  }
  foreach net $leaves {
    set old {}
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set via [$guide getViaLayer]
      set via_name [expr {$via eq "NULL" ? "" : [$via getName]}]
      if {[dict exists $map $layer] || [dict exists $map $via_name]} {
        lappend old $guide
      }
    }
    if {[llength $old] == 0} {
      continue
    }
    incr nets
    foreach guide $old {
      set layer [$guide getLayer]
      set via [$guide getViaLayer]
      if {[dict exists $map [$layer getName]]} {
        set layer [dict get $map [$layer getName]]
      }
      if {$via ne "NULL" && [dict exists $map [$via getName]]} {
        set via [dict get $map [$via getName]]
      }
      set box [$guide getBox]
      set congested [$guide isCongested]
      set jumper [$guide isJumper]
      set to_term [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      set new [odb::dbGuide_create $net $layer $via $box $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $to_term
      incr guides
    }
  }
  puts "leaf guides: $guides guides of $nets of [llength $leaves] leaf clock nets moved from M6-M7 to M4-M5"
}

# Trunk guides onto M6-M7
# The global router gave 35 trunk nets of run grt-l3-d guides on M2-M5 well
# away from their pins (clknet_0_clk ran 27 um on M4), though the clock
# layers are M6-M7. Each such guide that joins no pin is moved up to the
# trunk layer of its direction (M2 and M4 to M6, M3 and M5 to M7), and where
# it met a guide that stays, that guide's box is stacked up to the new
# layer so that the guides still join.
proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc boxes_touch {a b {grow 0}} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 - $grow <= $bx1 && $bx0 <= $ax1 + $grow && $ay0 - $grow <= $by1 && $by0 <= $ay1 + $grow}]
}

proc raise_trunk_guides {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set gcell [$block getGCellTileSize]
  set map {}
  foreach {low high} {M2 M6 M3 M7 M4 M6 M5 M7} {
    dict set map $low [$tech findLayer $high]
  }
  set nets 0
  set raised 0
  set stacked 0
  foreach net [leaf_guide_nets $block trunk] {
    set pins {}
    foreach pin [$net getITerms] {
      lappend pins [box_list [$pin getBBox]]
    }
    set moving {}
    set staying {}
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set box [box_list [$guide getBox]]
      set near_pin 0
      foreach pin $pins {
        if {[boxes_touch $box $pin $gcell]} {
          set near_pin 1
          break
        }
      }
      if {[dict exists $map $layer] && ![$guide isConnectedToTerm] && !$near_pin} {
        lappend moving $guide
      } else {
        lappend staying $guide
      }
    }
    if {[llength $moving] == 0} {
      continue
    }
    incr nets
    set bridges {}
    foreach guide $moving {
      set box [box_list [$guide getBox]]
      set level [[$guide getLayer] getRoutingLevel]
      set high [dict get $map [[$guide getLayer] getName]]
      foreach other $staying {
        set other_level [[$other getLayer] getRoutingLevel]
        set other_box [box_list [$other getBox]]
        if {abs($other_level - $level) > 1 || ![boxes_touch $box $other_box]} {
          continue
        }
        for {set bridge [expr {$other_level + 1}]} {$bridge < [$high getRoutingLevel]} {incr bridge} {
          lappend bridges [list $bridge {*}$other_box]
        }
      }
      set congested [$guide isCongested]
      set via [$guide getViaLayer]
      if {[dict exists $map [$via getName]]} {
        set via [dict get $map [$via getName]]
      }
      odb::dbGuide_create $net $high $via [odb::new_Rect {*}$box] $congested
      odb::dbGuide_destroy $guide
      incr raised
    }
    foreach bridge [lsort -unique $bridges] {
      lassign $bridge level xmin ymin xmax ymax
      odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer [expr {$level + 1}]] \
        [odb::new_Rect $xmin $ymin $xmax $ymax] 0
      incr stacked
    }
  }
  puts "trunk guides: $raised guides of $nets trunk clock nets moved up to M6-M7, $stacked guides added to join them"
}
