# Pin windows for the clock trunk's routing session (flow/route_clock.tcl)
# The specification keeps the trunk on M6-M7; below M6 a trunk net may only
# reach its pins, within 1.5 um of a pin's box (flow/check_routing_layers.tcl).
# The router's own layer range cannot say that: with M6 as its bottom layer it
# reaches no M1 pin (DRT-0255; runs route-bounded and route-bounded-m6), and
# it takes guides as a preference. So the trunk session covers M2-M5 with
# obstructions everywhere except a window around each trunk pin, its box
# grown by less than the check's 1.5 um. Where the windows of two pins meet,
# a thin strip between the pins keeps any straight wire from running out of
# one pin's window into the other's, since the check measures each shape
# against a single pin. The obstructions exist only in that session.

# the box of each pin of the nets as {xmin ymin xmax ymax net}, in database
# units
proc trunk_pin_boxes {nets} {
  set boxes {}
  foreach net $nets {
    set name [$net getName]
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
        }
      }
    }
  }
  return $boxes
}

proc merge_intervals {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# rectangles that cover the area minus the windows: horizontal slabs between
# window edges, each slab's free intervals, stacked slabs with the same
# interval joined into one rectangle
proc complement_rectangles {area windows} {
  lassign $area ax0 ay0 ax1 ay1
  set ys [list $ay0 $ay1]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {$y0 > $ay0 && $y0 < $ay1} {
      lappend ys $y0
    }
    if {$y1 > $ay0 && $y1 < $ay1} {
      lappend ys $y1
    }
  }
  set ys [lsort -integer -unique $ys]
  set by_bottom [lsort -integer -index 1 $windows]
  set active {}
  set next_window 0
  set rectangles {}
  set open {}
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set y0 [lindex $ys $i]
    set y1 [lindex $ys [expr {$i + 1}]]
    while {$next_window < [llength $by_bottom] && [lindex $by_bottom $next_window 1] <= $y0} {
      lappend active [lindex $by_bottom $next_window]
      incr next_window
    }
    set intervals {}
    set still {}
    foreach window $active {
      lassign $window x0 wy0 x1 wy1
      if {$wy1 <= $y0} {
        continue
      }
      lappend still $window
      lappend intervals [list [expr {max($x0, $ax0)}] [expr {min($x1, $ax1)}]]
    }
    set active $still
    set free {}
    set x $ax0
    foreach interval [merge_intervals $intervals] {
      lassign $interval low high
      if {$low > $x} {
        lappend free [list $x $low]
      }
      set x [expr {max($x, $high)}]
    }
    if {$x < $ax1} {
      lappend free [list $x $ax1]
    }
    set next {}
    foreach interval $free {
      if {[dict exists $open $interval]} {
        dict set next $interval [dict get $open $interval]
        dict unset open $interval
      } else {
        dict set next $interval $y0
      }
    }
    dict for {interval bottom} $open {
      lappend rectangles [list [lindex $interval 0] $bottom [lindex $interval 1] $y0]
    }
    set open $next
  }
  dict for {interval bottom} $open {
    lappend rectangles [list [lindex $interval 0] $bottom [lindex $interval 1] $ay1]
  }
  return $rectangles
}

# A strip on the mid-line of the gap between two pins whose windows meet,
# of one net or of two: a straight wire that runs from one pin's window into
# the other's can reach more than 1.5 um beyond both pins, and a wire of one
# net in the window of another's pin is a detour (run clkwin-b: after the
# rounds, 2-pin nets whose pins were at most 1.5 um apart, and so had no
# strip, were left with wires 1.515 to 1.621 um from their pins). A strip is
# left out where the gap is under 0.4 um, such as between the input and
# output of one buffer, since there it stops the router's pin access (on the
# example block, strips between all pins left hundreds of violations
# against them), and where it would come within 0.4 um of a third pin.
proc window_separators {pins grow width} {
  set strips {}
  set sorted [lsort -integer -index 0 $pins]
  set count [llength $sorted]
  set half [expr {$width / 2}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set room [expr {round(0.4 * $dbu)}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $sorted $i] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $sorted $j] bx0 by0 bx1 by1
      if {$bx0 - $ax1 >= 2 * $grow} {
        break
      }
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {$gap_x >= 2 * $grow || $gap_y >= 2 * $grow} {
        continue
      }
      set gap [expr {max($gap_x, $gap_y)}]
      if {$gap < $room} {
        continue
      }
      if {$gap_x >= $gap_y && $gap_x > 0} {
        set middle [expr {$ax1 <= $bx0 ? ($ax1 + $bx0) / 2 : ($bx1 + $ax0) / 2}]
        lappend strips [list [expr {$middle - $half}] [expr {min($ay0, $by0) - $grow}] \
          [expr {$middle + $half}] [expr {max($ay1, $by1) + $grow}]]
      } elseif {$gap_y > 0} {
        set middle [expr {$ay1 <= $by0 ? ($ay1 + $by0) / 2 : ($by1 + $ay0) / 2}]
        lappend strips [list [expr {min($ax0, $bx0) - $grow}] [expr {$middle - $half}] \
          [expr {max($ax1, $bx1) + $grow}] [expr {$middle + $half}]]
      }
    }
  }
  # A strip that runs past a third pin would cut its access: it is left out.
  set bucket [expr {round(5 * $dbu)}]
  set grid {}
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    for {set gx [expr {($x0 - $room) / $bucket}]} {$gx <= ($x1 + $room) / $bucket} {incr gx} {
      for {set gy [expr {($y0 - $room) / $bucket}]} {$gy <= ($y1 + $room) / $bucket} {incr gy} {
        dict lappend grid $gx,$gy [list [expr {$x0 - $room}] [expr {$y0 - $room}] [expr {$x1 + $room}] [expr {$y1 + $room}]]
      }
    }
  }
  set kept {}
  foreach strip $strips {
    lassign $strip sx0 sy0 sx1 sy1
    set clear 1
    for {set gx [expr {$sx0 / $bucket}]} {$clear && $gx <= $sx1 / $bucket} {incr gx} {
      for {set gy [expr {$sy0 / $bucket}]} {$clear && $gy <= $sy1 / $bucket} {incr gy} {
        if {![dict exists $grid $gx,$gy]} {
          continue
        }
        foreach box [dict get $grid $gx,$gy] {
          lassign $box bx0 by0 bx1 by1
          if {$sx0 < $bx1 && $bx0 < $sx1 && $sy0 < $by1 && $by0 < $sy1} {
            set clear 0
            break
          }
        }
      }
    }
    if {$clear} {
      lappend kept $strip
    }
  }
  return $kept
}

# obstructions on each layer over the die outside the windows; returns them
proc obstruct_outside_windows {block layers pins grow width} {
  set tech [[$block getDataBase] getTech]
  set die [$block getDieArea]
  set windows {}
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    lappend windows [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
  }
  set rectangles [complement_rectangles [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $windows]
  set strips [window_separators $pins $grow $width]
  set obstructions {}
  foreach name $layers {
    set layer [$tech findLayer $name]
    foreach box [concat $rectangles $strips] {
      lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
    }
  }
  puts "clock windows: [llength $pins] pin windows, [llength $rectangles] rectangles and\
    [llength $strips] separators on each of [join $layers {, }]"
  return $obstructions
}

# Routed clock wires held out of the router's reach
# The router routes again a net that keeps its wires, with or without guides
# (on the example block every net routed in an earlier session was changed,
# some onto other layers: run route-bounded). A session that must not move
# the clock wires holds them: each net's wire is detached and its shapes,
# vias layer by layer, stand as obstructions, on M6-M7 grown by the extra
# spacing of the tree's non-default rule. release_wires attaches each wire
# again and checks that it is unchanged.
proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the shapes of a wire as {layer xmin ymin xmax ymax}, vias layer by layer
proc wire_shapes {wire} {
  set shapes {}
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
        set point [$path_shape cget -point]
        set x [$point getX]
        set y [$point getY]
        foreach box [$via getBoxes] {
          lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend shapes [list [$shape getTechLayer] {*}[box_of $shape]]
      }
    }
  }
  return $shapes
}

# A net's guides taken off, as a list for put_guides, flags kept.
proc take_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [box_of [$guide getBox]] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
  return $guides
}

proc put_guides {net guides} {
  foreach item $guides {
    lassign $item layer via box congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect {*}$box] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
}

# extra spacing of a net's non-default rule on a layer, beyond the layer's own
proc ndr_extra {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$layer getName] ni {M6 M7}} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

# holds the wires of the nets; returns the state for release_wires
proc hold_wires {block nets} {
  set held {}
  set obstructions {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set guides [take_guides $net]
    set shapes [wire_shapes $wire]
    foreach shape $shapes {
      lassign $shape layer xmin ymin xmax ymax
      set extra [ndr_extra $net $layer]
      lappend obstructions [odb::dbObstruction_create $block $layer [expr {$xmin - $extra}] \
        [expr {$ymin - $extra}] [expr {$xmax + $extra}] [expr {$ymax + $extra}]]
    }
    $wire detach
    lappend held [list [$net getName] $wire $guides $shapes]
  }
  puts "clock routing: [llength $held] clock nets held as [llength $obstructions] obstructions"
  return [list $held $obstructions]
}

# attaches the held wires again and gives back their guides; returns the
# number of nets whose wires changed, which must be none
proc release_wires {block state} {
  lassign $state held obstructions
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set changed 0
  foreach item $held {
    lassign $item name wire guides shapes
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      error "clock routing: the router gave the held clock net $name wires"
    }
    $wire attach $net
    if {[wire_shapes $wire] ne $shapes} {
      incr changed
    }
    put_guides $net $guides
  }
  return $changed
}

# leaf nets with a wire or via above M5
proc leaves_above_m5 {nets} {
  set off {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [wire_shapes $wire] {
      if {[[lindex $shape 0] getRoutingLevel] > 5} {
        lappend off $net
        break
      }
    }
  }
  return $off
}

# The router's violations, those against obstructions apart.
proc violations_by_source {report} {
  if {![file exists $report]} {
    error "clock routing: no router report $report"
  }
  set counts {obstruction 0 nets 0}
  set stream [open $report]
  set pending 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      if {$pending} {
        error "clock routing: a violation without sources in $report"
      }
      set pending 1
    } elseif {$pending && [regexp {^\s*srcs:} $line]} {
      dict incr counts [expr {[string match *obstruction* $line] ? "obstruction" : "nets"}]
      set pending 0
    }
  }
  close $stream
  if {$pending} {
    error "clock routing: a violation without sources in $report"
  }
  return $counts
}

# guides from another database for every net that has none, with their
# flags, apart from the nets named in skip (name -> 1); with only, just for
# the nets named there
proc copy_missing_guides {block from {skip {}} {only {}}} {
  set tech [[$block getDataBase] getTech]
  set source_db [odb::dbDatabase_create]
  odb::read_db $source_db $from
  set source_block [[$source_db getChip] getBlock]
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getGuides]] > 0 || \
      [dict exists $skip [$net getName]] || ([dict size $only] > 0 && ![dict exists $only [$net getName]])} {
      continue
    }
    set source [$source_block findNet [$net getName]]
    if {$source eq "NULL"} {
      continue
    }
    foreach guide [$source getGuides] {
      set via [$guide getViaLayer]
      if {$via ne "NULL"} {
        set via [$tech findLayer [$via getName]]
      }
      set copy [odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via \
        [$guide getBox] [$guide isCongested]]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
    }
    incr nets
  }
  odb::dbDatabase_destroy $source_db
  return $nets
}

# Trunk nets with a wire or via below M6 farther than reach (database units)
# from every one of their own pins, or any above M7: the measure of the
# project's layer check (flow/check_routing_layers.tcl), a via by its box.
proc trunk_nets_off {nets reach} {
  set off {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [box_of [$iterm getBBox]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [box_of $box]
        }
      }
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    set bad 0
    while {!$bad && [$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set bottom [[$via getBottomLayer] getRoutingLevel]
          set top [[$via getTopLayer] getRoutingLevel]
        } else {
          set bottom [[$shape getTechLayer] getRoutingLevel]
          set top $bottom
        }
        if {$top > 7} {
          set bad 1
          break
        }
        if {$bottom >= 6} {
          continue
        }
        set near 0
        foreach pin $pins {
          lassign $pin x0 y0 x1 y1
          set beyond [expr {max(0, $x0 - [$shape xMin], [$shape xMax] - $x1, $y0 - [$shape yMin], [$shape yMax] - $y1)}]
          if {$beyond <= $reach} {
            set near 1
            break
          }
        }
        if {!$near} {
          set bad 1
          break
        }
      }
    }
    if {$bad} {
      lappend off $net
    }
  }
  return $off
}

# Nets that can route in one round: greedily, each net whose pins lie
# outside the pin box of every net taken so far, grown by margin, and whose
# own grown pin box holds no pin of those nets. In run clkwin-b the nets
# routed again together used each other's windows (185 of the 212 shapes
# left after round 1).
proc apart_nets {nets margin} {
  set taken {}
  set rest {}
  foreach net $nets {
    set box [box_of [$net getTermBBox]]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [box_of [$iterm getBBox]]
    }
    set clear 1
    foreach other $taken {
      lassign $other other_box other_pins
      foreach {grown list} [list $box $other_pins $other_box $pins] {
        lassign $grown x0 y0 x1 y1
        foreach pin $list {
          lassign $pin px0 py0 px1 py1
          if {$px1 >= $x0 - $margin && $px0 <= $x1 + $margin && $py1 >= $y0 - $margin && $py0 <= $y1 + $margin} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          break
        }
      }
      if {!$clear} {
        break
      }
    }
    if {$clear} {
      lappend taken [list $box $pins $net]
    } else {
      lappend rest $net
    }
  }
  return [list [lmap item $taken {lindex $item 2}] $rest]
}
