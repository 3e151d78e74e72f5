# Leaf buffers beside their sinks
# The tree builder places the buffers of a gated subtree at the taps of an
# H-tree over the gate's whole sink box. Where a gate's flops lie in two
# distant groups, a leaf buffer can stand tens of microns from the flops it
# drives, and the leaf wire then sets the clock slew. Each leaf buffer that
# stands more than leaf_move_um from the centre of its sinks is moved to that
# centre, which puts the long wire on the buffer's input, driven by a larger
# buffer on the trunk layers. The caller legalizes afterwards.
proc leaf_sink_centre {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      lassign [[$pin getInst] getLocation] x y
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc leaf_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

# A leaf net drives no buffer of the tree.
proc is_leaf_net {net} {
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [string match clkbuf* [[$pin getInst] getName]]} {
      return 0
    }
  }
  return 1
}

proc move_leaf_buffers {leaf_move_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set farthest 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [leaf_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]] || ![is_leaf_net $net]} {
      continue
    }
    set centre [leaf_sink_centre $net]
    if {$centre eq {}} {
      continue
    }
    lassign $centre centre_x centre_y
    set master [$driver getMaster]
    lassign [$driver getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    set distance [expr {double(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]
    if {$distance > $leaf_move_um} {
      $driver setLocation [expr {round($centre_x - [$master getWidth] / 2)}] \
        [expr {round($centre_y - [$master getHeight] / 2)}]
      $driver setPlacementStatus PLACED
      incr moved
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  puts [format "clock leaves: %d leaf buffers moved to their sinks (farthest %.1f um away)" $moved $farthest]
}

# The clock port drives one buffer beside it, so that the wire to the
# builder's first buffers is driven by a clock buffer, not by the port.
proc buffer_clock_port {port_name cell} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set loads {}
  foreach pin [$net getITerms] {
    lappend loads "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMax] / double($dbu) + 3.0}]
  insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] -buffer_name clkbuf_port_$port_name
  set new_net [[$block findInst [lindex [split [lindex $loads 0] /] 0]] findITerm [lindex [split [lindex $loads 0] /] end]]
  set new_net [$new_net getNet]
  if {$new_net eq $net} {
    error "clock leaves: no buffer was inserted at port $port_name"
  }
  $new_net setSigType CLOCK
  puts "clock leaves: port $port_name drives $cell beside it, which drives [llength $loads] tree pins"
}

# Clock gates at a drive that carries a subtree root at some distance.
proc size_clock_gates {cell} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster $cell]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
      $inst swapMaster $master
      incr count
    }
  }
  puts "clock leaves: $count clock gates sized to $cell"
}

# Clock drivers sized to their loads
# The builder sizes its buffers for the cluster, not for the wire, and
# repair_design leaves clock nets alone. On the routed layout of run
# signoff-drt, 57 tree pins were over 70 ps at SS (worst 100.3 ps), all
# buffer inputs on the upper nets of gated subtrees, about 1.2 times what the
# placement parasitics of the same tree gave. A driver whose loads see more
# than the target takes the next larger cell, in rounds; a net whose driver
# is at its largest and is still over the target is split below.
set clock_next_size {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  ICGx1_ASAP7_75t_L ICGx4_ASAP7_75t_L
  ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}

# worst slew at the net's loads, in ps, at the slow corner
proc clock_load_slew {net} {
  set worst 0.0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set sta_pin [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
      error "clock leaves: no timing pin for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    foreach vertex [$sta_pin vertices] {
      foreach edge {rise fall} {
        set value [$vertex slew_scenes_string $edge [get_scenes slow] max 0 3]
        if {[string is double -strict $value]} {
          set worst [expr {max($worst, $value)}]
        }
      }
    }
  }
  return $worst
}

proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [leaf_driver $net] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# refresh is the command that brings the parasitics up to date each round.
proc size_clock_drivers {target rounds {refresh {estimate_parasitics -placement}}} {
  global clock_next_size
  set db [ord::get_db]
  for {set round 1} {$round <= $rounds} {incr round} {
    uplevel #0 $refresh
    set sized 0
    set worst 0.0
    foreach net [clock_nets] {
      set slew [clock_load_slew $net]
      set worst [expr {max($worst, $slew)}]
      set driver [leaf_driver $net]
      set master [[$driver getMaster] getName]
      if {$slew > $target && [dict exists $clock_next_size $master]} {
        $driver swapMaster [$db findMaster [dict get $clock_next_size $master]]
        incr sized
      }
    }
    puts [format "clock leaves: sizing round %d, worst load slew %.1f ps at SS, %d drivers sized up" $round $worst $sized]
    if {$sized == 0} {
      break
    }
  }
}

# Long clock nets split
# Where the wire, not the driver, sets the slew, the loads are cut in two
# halves along the longer side of their box, and the half farther from the
# driver gets a copy of a buffer driver at its centre, fed from the same
# net, so that both halves keep their depth. Behind a clock gate or the
# port's buffer, and in the last round, each half gets a BUFx16f instead, so
# that the halves stay level and the net is not split again. The cells are
# made in the database: insert_buffer refuses once parasitics are estimated
# (EST-0104). Buffers in series on the far half alone, in three rounds,
# spread the register groups' mean arrivals at SS from 38 to 77 ps (run
# tree-e), and where every split without a copy buffered both halves, the
# rounds still stacked two levels on one branch of window and SAD gates
# (run tree-j). The caller legalizes.
# A net whose loads span more than its class's bound is split too, in
# rounds. Leaves are routed on M2-M5, and in run close-a a leaf of 11 flops
# over 119 um met the target on placement parasitics and gave 118.5 ps at TT
# once routed. Trunk nets had no bound until run clean-b, where eight
# buffers behind a warp clock gate, over 103 um, read 88.4 ps at SS on the
# routed wires after meeting the target on placement parasitics.
proc load_span {net} {
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      lassign [[$pin getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

proc drives_registers {net} {
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [tree_cell_output [$pin getInst]] eq "NULL"} {
      return 1
    }
  }
  return 0
}

proc pin_location {pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    lassign [[$pin getInst] getLocation] x y
  }
  return [list $x $y]
}

proc centre {loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    incr sum_x [lindex $load 0]
    incr sum_y [lindex $load 1]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# leaf_um and trunk_um bound the span of a net of four loads or more; 0
# leaves the class unbounded. Nets of two or three loads are the builder's
# own trunk segments, buffered every 50 um: split by copying, in run tree-g,
# their long wires moved up to the nets above and the worst load slew at SS
# rose to 119.1 ps.
proc split_clock_nets {target {refresh {estimate_parasitics -placement}} {prefix split} {leaf_um 0} {trunk_um 0} {rounds 1}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set split 0
  for {set round 1} {$round <= $rounds} {incr round} {
    uplevel #0 $refresh
    set before $split
    set nets 0
    foreach net [clock_nets] {
      set bound [expr {[drives_registers $net] ? $leaf_um : $trunk_um}]
      set wide [expr {$bound > 0 && [load_span $net] > $bound}]
      if {[clock_load_slew $net] <= $target && !$wide} {
        continue
      }
      set driver_pin NULL
      set loads {}
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver_pin $pin
        } else {
          lappend loads [list {*}[pin_location $pin] $pin]
        }
      }
      if {[llength $loads] < 4} {
        continue
      }
      set driver [$driver_pin getInst]
      set input [clock_input_pin $driver]
      set copy [expr {[string match BUF* [[$driver getMaster] getName]] && $input ne "NULL"
        && [leaf_driver [$input getNet]] ne "NULL"}]
      set xs [lmap load $loads {lindex $load 0}]
      set ys [lmap load $loads {lindex $load 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set loads [lsort -integer -index $axis $loads]
      set half [expr {[llength $loads] / 2}]
      set low [lrange $loads 0 [expr {$half - 1}]]
      set high [lrange $loads $half end]
      lassign [pin_location $driver_pin] driver_x driver_y
      lassign [centre $low] low_x low_y
      lassign [centre $high] high_x high_y
      if {abs($low_x - $driver_x) + abs($low_y - $driver_y) > abs($high_x - $driver_x) + abs($high_y - $driver_y)} {
        set far $low
        lassign [list $low_x $low_y] far_x far_y
      } else {
        set far $high
        lassign [list $high_x $high_y] far_x far_y
      }
      # The last round copies no driver, since the net above it would not
      # be checked again: in run tree-h a copy in a fourth round took the
      # register tree's top net to 135 um and 99.4 ps at SS.
      if {$round == $rounds} {
        set copy 0
      }
      if {$copy} {
        set halves [list [list $far $far_x $far_y [$driver getMaster] [$input getNet]]]
      } else {
        set near [expr {$far eq $low ? $high : $low}]
        lassign [centre $near] near_x near_y
        set halves [list [list $far $far_x $far_y $master $net] [list $near $near_x $near_y $master $net]]
      }
      foreach item $halves {
        lassign $item group x y cell feed
        set buffer [odb::dbInst_create $block $cell clkbuf_${prefix}_$split]
        $buffer setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block clknet_${prefix}_$split]
        $branch setSigType CLOCK
        foreach load $group {
          set pin [lindex $load 2]
          $pin disconnect
          $pin connect $branch
        }
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $branch
        incr split
      }
      incr nets
    }
    puts "clock leaves: split round $round, $nets long clock nets split, [expr {$split - $before}] buffers added"
    if {$split == $before} {
      break
    }
  }
  return $split
}

# Leaf groups brought to one arrival
# The builder balances the tree before the gates are sized, the leaves
# moved and long nets split, and nothing balances it again. Each cell of
# the tree gets delay buffers on its clock input for the least delay that
# every register below it lacks, measured as the mean arrival of each
# register group at SS against a target, a high percentile of those means.
# Registers that share a net with cells of the tree get a chain of their own.
# SRAM clock buffers are left where they are, so the macros stay early.
proc tree_cell_output {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return NULL
  }
  set name [$master getName]
  if {![string match BUF* $name] && ![string match INV* $name] && ![string match ICG* $name]} {
    return NULL
  }
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return NULL
}

proc clock_input_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
      return $pin
    }
  }
  return NULL
}

# Delay cells in front of a pin, or in front of a set of register pins that
# leave their net for the chain's own; the last cell is given.
proc insert_delay_chain {pins count cell last_cell} {
  global clock_delay_index
  set block [ord::get_db_block]
  set db [ord::get_db]
  set net [[lindex $pins 0] getNet]
  lassign [[[lindex $pins 0] getInst] getLocation] x y
  set input_net $net
  for {set index 0} {$index < $count} {incr index} {
    set master [$db findMaster [expr {$index == $count - 1 ? $last_cell : $cell}]]
    set buffer [odb::dbInst_create $block $master clkbuf_delay_$clock_delay_index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block clknet_delay_$clock_delay_index]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    set input_net $output_net
    incr clock_delay_index
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $input_net
  }
}

proc balance_clock_tree {clock cell percentile unit_ps rounds {refresh {estimate_parasitics -placement}}} {
  global clock_delay_index
  if {![info exists clock_delay_index]} {
    set clock_delay_index 0
  }
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  set target ""
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    uplevel #0 $refresh

    # registers and tree cells on each net, from the port down
    set arrival {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set arrival [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
    }
    set order {}
    set registers {}
    set cells {}
    set pending [list $root]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      lappend order $net
      dict set registers $net {}
      dict set cells $net {}
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        set output [tree_cell_output [$pin getInst]]
        if {$output ne "NULL"} {
          dict lappend cells $net $pin
          lappend pending $output
        } elseif {[dict exists $arrival $pin] && ![[[$pin getInst] getMaster] isBlock]} {
          dict lappend registers $net $pin
        }
      }
    }

    # group means and the target, fixed in the first round
    set means {}
    foreach net $order {
      set pins [dict get $registers $net]
      if {[llength $pins] > 0} {
        set sum 0.0
        foreach pin $pins {
          set sum [expr {$sum + [dict get $arrival $pin]}]
        }
        dict set means $net [expr {$sum / [llength $pins]}]
      }
    }
    set sorted [lsort -real [dict values $means]]
    if {$target eq ""} {
      set target [lindex $sorted [expr {int($percentile * ([llength $sorted] - 1))}]]
    }

    # least need below each net, leaves first
    set need {}
    foreach net [lreverse $order] {
      set least ""
      if {[dict exists $means $net]} {
        set least [expr {max(0, int(($target - [dict get $means $net]) / $unit_ps))}]
      }
      foreach pin [dict get $cells $net] {
        set child [tree_cell_output [$pin getInst]]
        if {[dict exists $need $child]} {
          set value [dict get $need $child]
          set least [expr {$least eq "" ? $value : min($least, $value)}]
        }
      }
      if {$least ne ""} {
        dict set need $net $least
      }
    }

    # chains from the port down
    set added 0
    set applied [dict create $root 0]
    foreach net $order {
      if {![dict exists $need $net]} {
        continue
      }
      set done [dict get $applied $net]
      set register_pins [dict get $registers $net]
      set cell_pins {}
      foreach pin [dict get $cells $net] {
        if {[dict exists $need [tree_cell_output [$pin getInst]]]} {
          lappend cell_pins $pin
        }
      }
      foreach pin $cell_pins {
        set child [tree_cell_output [$pin getInst]]
        set count [expr {[dict get $need $child] - $done}]
        if {$count > 0} {
          insert_delay_chain [list $pin] $count $cell $cell
          incr added $count
        }
        dict set applied $child [expr {$done + max(0, $count)}]
      }
      if {[llength $register_pins] > 0 && [llength [dict get $cells $net]] > 0} {
        set count [expr {max(0, int(($target - [dict get $means $net]) / $unit_ps)) - $done}]
        if {$count > 0} {
          insert_delay_chain $register_pins $count $cell BUFx4_ASAP7_75t_L
          incr added $count
        }
      }
    }
    incr total $added
    puts [format "clock leaves: %s balance round %d, group means %.1f to %.1f ps at SS, target %.1f ps, %d delay buffers added" \
      $clock $round [lindex $sorted 0] [lindex $sorted end] $target $added]
    if {$added == 0} {
      break
    }
  }
  return $total
}
