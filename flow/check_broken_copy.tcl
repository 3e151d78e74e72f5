source [file dirname [info script]]/common.tcl

# A copy of the final database with one fault for each layout check, for
# every check to reject. Each fault is named in the log, where the make rule
# looks for it.
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/6_final.odb"}]
set broken_db $::env(BROKEN_DB)
read_db $check_db
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc drives_only_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# a straight wire on one layer, added to a routed net
proc add_wire {net layer x y length} {
  global tech
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + $length}] $y
  $encoder end
}

# clock slew
# The leaf buffer with the most flops becomes a hold buffer, far too weak for
# them.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set flops 0
  foreach iterm [[output_net $inst] getITerms] {
    if {[string match *DF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr flops
    }
  }
  lappend leaf_buffers [list $flops [$inst getName] $inst]
}
lassign [lindex [lsort -integer -decreasing -index 0 [lsort -index 1 $leaf_buffers]] 0] flops name leaf_buffer
set leaf_net [output_net $leaf_buffer]
set trunk_net [input_net $leaf_buffer]
while {![drives_only_buffers $trunk_net]} {
  set trunk_net [input_net [[$trunk_net getFirstOutput] getInst]]
}
$leaf_buffer swapMaster [$db findMaster HB1xp67_ASAP7_75t_L]
puts "broken: clock buffer $name is HB1xp67_ASAP7_75t_L, driving $flops flops"

# the point of the core farthest from the net's pins, for a wire of length
proc farthest_point {net length} {
  global block dbu
  set core [$block getCoreArea]
  set step [expr {5 * $dbu}]
  set farthest -1
  for {set x [$core xMin]} {$x < [$core xMax] - $length} {incr x $step} {
    for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} {
      set nearest ""
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set gap [expr {max([$box xMin] - $x - $length, $x - [$box xMax], [$box yMin] - $y, $y - [$box yMax])}]
        if {$nearest eq "" || $gap < $nearest} {
          set nearest $gap
        }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set point [list $x $y]
      }
    }
  }
  return [list {*}$point [expr {double($farthest) / $dbu}]]
}

# lower left corner of the net's routed shape on layer that holds the point,
# as the routing layer check prints it
proc shape_corner {net layer x y} {
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer
          && [$shape xMin] <= $x && $x <= [$shape xMax] && [$shape yMin] <= $y && $y <= [$shape yMax]} {
        return [list [$shape xMin] [$shape yMin]]
      }
    }
  }
  error "check_broken_copy: no $layer shape of [$net getName] at ($x $y)"
}

# routing layers
# The leaf net gets an M6 wire, a trunk net above it an M3 wire at the point
# of the core farthest from its pins, a net into clock gates alone an M4 wire
# in the same way, and a signal net an M8 wire.
lassign [$leaf_buffer getLocation] x y
add_wire $leaf_net M6 $x $y [expr {5 * $dbu}]
puts "broken: leaf clock net [$leaf_net getName] has an M6 wire"

set length [expr {10 * $dbu}]
lassign [farthest_point $trunk_net $length] x y distance
add_wire $trunk_net M3 $x $y $length
puts [format "broken: trunk clock net %s has an M3 wire %.1f um from its pins" [$trunk_net getName] $distance]

# The net that feeds the most clock gates and nothing else gets an M4 wire
# far from its pins. It drives no register clock pin, so it is trunk.
set gate_net NULL
set most 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set gates 0
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr gates
    } else {
      incr others
    }
  }
  if {$others == 0 && $gates > $most} {
    set most $gates
    set gate_net $net
  }
}
if {$gate_net eq "NULL"} {
  error "check_broken_copy: no routed clock net feeds clock gates only"
}
lassign [farthest_point $gate_net $length] x y distance
add_wire $gate_net M4 $x $y $length
lassign [shape_corner $gate_net M4 $x $y] corner_x corner_y
puts [format "broken: gate clock net %s has an M4 wire at (%.3f %.3f), %.1f um from its pins, into %d clock gates" \
  [$gate_net getName] [expr {double($corner_x) / $dbu}] [expr {double($corner_y) / $dbu}] $distance $most]

# A logic gate on the leaf net is a clock load of no kind the check knows.
set stray [odb::dbInst_create $block [$db findMaster NAND2xp5_ASAP7_75t_L] broken_clock_load]
[$stray findITerm A] connect $leaf_net
puts "broken: leaf clock net [$leaf_net getName] drives broken_clock_load/A"

set signal_net [[$block findBTerm psel] getNet]
add_wire $signal_net M8 {*}[$leaf_buffer getLocation] [expr {10 * $dbu}]
puts "broken: signal net [$signal_net getName] has an M8 wire"

# SLVT share
# Every other LVT cell becomes SLVT, which takes the share past a half.
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_L [$master getName]]} {
    continue
  }
  if {[incr index] % 2} {
    continue
  }
  set twin [$db findMaster [regsub {_L$} [$master getName] _SL]]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "broken: $swapped cells swapped to SLVT"

# utilization
set corner_turn [$db findMaster fakeram_256x128]
for {set copy 0} {$copy < 8} {incr copy} {
  odb::dbInst_create $block $corner_turn broken_extra_macro_$copy
}
puts "broken: 8 unplaced fakeram_256x128 added"

# outline
# The die grows by one row, one bank turns away from its channel and one APB
# pin moves to the north edge.
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 270}]]
puts "broken: die is one row taller"

foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "u_est.u_window.g_bank\[2\].u_fwd.u_macro"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
puts "broken: g_bank\[2\].u_fwd.u_macro is R0"

set die [$block getDieArea]
set pin [lindex [[$block findBTerm psel] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
puts "broken: psel is on the north edge"

# hold buffers
# The first hold buffer by name that drives no buffer or inverter loses its
# output, so the report has exactly that buffer to classify as unknown.
set hold_names {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_names [$inst getName]
  }
}
set hold_buffer NULL
foreach name [lsort $hold_names] {
  set inst [$block findInst $name]
  set chain_end 1
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set chain_end 0
    }
  }
  if {$chain_end} {
    set hold_buffer $inst
    break
  }
}
if {$hold_buffer eq "NULL"} {
  error "check_broken_copy: no hold buffer ends a chain"
}
foreach iterm [$hold_buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
puts "broken: hold buffer [$hold_buffer getName] has no output net"

write_db $broken_db
