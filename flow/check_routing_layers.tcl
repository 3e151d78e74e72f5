source [file dirname [info script]]/common.tcl

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/6_final.odb"}]
set db [odb::dbDatabase_create]
odb::read_db $db $check_db
set block [[$db getChip] getBlock]
set tech [$db getTech]
set report_file $::env(CHECK_REPORT)
set dbu [$block getDbUnitsPerMicron]

# Wiring below a net's own layers is allowed only as pin access: every such
# wire or via must lie inside the box of one of the net's pins grown by 1.5 um
# on each side. That lets a via stack step past a pair of M6 straps (0.9 um
# with their spacing) that stands over the pin, and across one M2 rail.
set access [expr {round(1.5 * $dbu)}]

set level {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set level [$layer getName] [$layer getRoutingLevel]
  }
}

# clock nets
# From the clock ports through buffers, inverters and clock gates. A net is
# a leaf when it drives at least one register, latch or SRAM clock pin, even
# if it also feeds clock gates or buffers. Every other net of the tree is
# trunk, those that feed only clock gates included.
proc signal_pins {master direction} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      incr count
    }
  }
  return $count
}

set kind {}
set gate_inputs {trunk 0 leaf 0}
set strange {}
set pending {}
foreach name {clk pclk} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "check_routing_layers: no net on the clock port $name"
  }
  lappend pending [$bterm getNet]
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $kind $net]} {
    continue
  }
  set leaf 0
  set gated 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    # The SRAM abstracts declare their clock pin a signal.
    set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$master getType] eq "BLOCK"}]
    set gate [string match ICG* [$master getName]]
    set buffer [expr {[$master getType] eq "CORE" && [signal_pins $master INPUT] == 1 && [signal_pins $master OUTPUT] == 1}]
    if {$gate && $clock_pin} {
      set gated 1
    } elseif {$clock_pin} {
      set leaf 1
    } elseif {!$buffer} {
      lappend strange "[$net getName] to [$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {($gate && $clock_pin) || $buffer} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set type [expr {$leaf ? "leaf" : "trunk"}]
  dict set kind $net $type
  if {$gated} {
    dict incr gate_inputs $type
  }
}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# how far a box reaches beyond the nearest pin box
proc reach {box boxes} {
  lassign $box xmin ymin xmax ymax
  set best ""
  foreach pin $boxes {
    set beyond [expr {max(0, [$pin xMin] - $xmin, $xmax - [$pin xMax], [$pin yMin] - $ymin, $ymax - [$pin yMax])}]
    if {$best eq "" || $beyond < $best} {
      set best $beyond
    }
  }
  return $best
}

# The routed shapes of a net as {bottom top xmin ymin xmax ymax}, a via by
# both its layers. The iterator reuses one shape object, so each is copied out
# at once.
proc net_shapes {net} {
  global level
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bottom [dict get $level [[$via getBottomLayer] getName]]
        set top [dict get $level [[$via getTopLayer] getName]]
      } else {
        set bottom [dict get $level [[$shape getTechLayer] getName]]
        set top $bottom
      }
      lappend shapes [list $bottom $top [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc shape_text {net box} {
  lassign $box xmin ymin
  return [format "%s at (%.3f %.3f)" [$net getName] [microns $xmin] [microns $ymin]]
}

# Trunk nets keep to M6-M7 and leaf nets to M2-M5, each apart from pin access.
set nets {trunk 0 leaf 0}
set length {trunk 0 leaf 0 trunk_access 0 leaf_access 0}
set worst_access 0
set unrouted {}
set wrong {}
dict for {net type} $kind {
  dict incr nets $type
  set shapes [net_shapes $net]
  if {[llength $shapes] == 0} {
    lappend unrouted [$net getName]
    continue
  }
  if {$type eq "trunk"} {
    set low 6
    set high 7
  } else {
    set low 2
    set high 5
  }
  set boxes [pin_boxes $net]
  foreach item $shapes {
    set box [lassign $item bottom top]
    lassign $box xmin ymin xmax ymax
    set size [expr {$bottom != $top ? 0 : max($xmax - $xmin, $ymax - $ymin)}]
    if {$bottom >= $low && $top <= $high} {
      dict incr length $type $size
    } elseif {$top > $high} {
      lappend wrong "$type [shape_text $net $box] on M$bottom-M$top"
    } else {
      set beyond [reach $box $boxes]
      if {$beyond > $access} {
        lappend wrong [format "%s %s on M%d-M%d, %.3f um beyond its pins" $type [shape_text $net $box] $bottom $top [microns $beyond]]
      } else {
        dict incr length ${type}_access $size
        set worst_access [expr {max($worst_access, $beyond)}]
      }
    }
  }
}
puts [format "clock nets: %d trunk, %d leaf" [dict get $nets trunk] [dict get $nets leaf]]
puts [format "clock gate inputs: %d nets, %d trunk (no register, latch or SRAM clock pin), %d leaf" \
  [expr {[dict get $gate_inputs trunk] + [dict get $gate_inputs leaf]}] [dict get $gate_inputs trunk] [dict get $gate_inputs leaf]]
puts [format "trunk: %.1f um on M6-M7, %.1f um of pin access below" \
  [microns [dict get $length trunk]] [microns [dict get $length trunk_access]]]
puts [format "leaf: %.1f um on M2-M5, %.1f um of pin access on M1" \
  [microns [dict get $length leaf]] [microns [dict get $length leaf_access]]]
puts [format "pin access: farthest %.3f um beyond a pin, %.3f um allowed" [microns $worst_access] [microns $access]]
foreach item [lrange $wrong 0 4] {
  puts "  $item"
}
check {[llength $strange] == 0} "every clock net ends at buffers, inverters, clock gates and register, latch or SRAM clock pins ([llength $strange]: [lrange $strange 0 4])"
check {[llength $unrouted] == 0} "every clock net is routed ([llength $unrouted]: [lrange $unrouted 0 4])"
set misplaced {trunk {} leaf {}}
foreach item $wrong {
  dict set misplaced [lindex $item 0] [lindex $item 1] 1
}
check {[llength $wrong] == 0} [format "clock trunk on M6-M7 and leaf nets on M2-M5, apart from pin access (%d shapes, on %d trunk and %d leaf nets)" \
  [llength $wrong] [dict size [dict get $misplaced trunk]] [dict size [dict get $misplaced leaf]]]

# signal nets
set counted 0
set above {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr counted
  foreach item [net_shapes $net] {
    set box [lassign $item bottom top]
    if {$top > 7} {
      lappend above "[shape_text $net $box] on M$bottom-M$top"
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > 7} {
        lappend above "[shape_text $net [list [$shape xMin] [$shape yMin]]] on [$layer getName]"
      }
    }
  }
}
puts "signal nets: $counted, [llength $above] shapes above M7"
foreach item [lrange $above 0 4] {
  puts "  $item"
}
check {[llength $above] == 0} "no signal or clock net has a wire or via above M7 ([llength $above])"

set report [open $report_file w]
puts $report [join [concat $wrong $above] \n]
close $report
puts "every shape out of place: $report_file"

if {$failures > 0} {
  puts "check_routing_layers: $failures checks failed"
  exit 1
}
puts "check_routing_layers: all checks passed"
