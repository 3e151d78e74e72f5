set block [ord::get_db_block]
set chain_count 32

# The chains keep their flops, now in the order of the clock tree: flops of
# one leaf net together, by falling clock arrival, and the leaf nets in
# depth-first order of the tree, so that each shift step runs between flops
# that share most of their clock path. Hold at a scan-in pin depends on the
# part of the two clock paths that is not shared, which the timing derates
# widen. Ordered by arrival alone over a balanced tree, the steps ran
# between distant subtrees and 6,163 hold buffers went on scan-in pins (run
# tree-f). Each end is a flop clocked near the mean, which is what the port
# budgets assume.
# Placement repair may have buffered a shift net, so the search goes through
# buffers.
proc buffered_loads {net {visited_name {}}} {
  if {$visited_name ne ""} {
    upvar 1 $visited_name visited
  }
  set visited {}
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      lappend visited $pin
      set inst [$pin getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $pin
      }
    }
  }
  return $loads
}

proc scan_load {net} {
  foreach pin [buffered_loads $net] {
    if {[[$pin getMTerm] getName] eq "SI"} {
      return [$pin getInst]
    }
  }
  return NULL
}

proc port_driver_input {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [[$pin getInst] findITerm A]
    }
  }
  error "scan_reorder: $port_name has no buffer"
}

proc first_stage {inst} {
  return [regexp {(^|\.)stage1\$} [$inst getName]]
}

# early arrival at the fast corner, in ps, where hold binds
proc clock_arrival {inst} {
  return [expr {[get_property [get_pins [$inst getName]/CLK] arrival_min_rise]}]
}

proc mean_arrival {clock} {
  set total 0.0
  set pins [all_registers -clock $clock -clock_pins]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set means [list clk [mean_arrival clk] pclk [mean_arrival pclk]]

# clock nets in depth-first order from each port
proc tree_order {} {
  set order {}
  set index 0
  foreach port {clk pclk} {
    set stack [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $stack] > 0} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {[dict exists $order $net]} {
        continue
      }
      dict set order $net [incr index]
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        set inst [$pin getInst]
        if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend stack [$output getNet]
          }
        }
      }
    }
  }
  return $order
}
set tree_index [tree_order]
set end_window_ps 10.0

proc port_centre {port_name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port_name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the flop of a list nearest a port; a chain's tail must not be a
# synchronizer's first stage
proc nearest_flop {entries port_name exclude} {
  lassign [port_centre $port_name] port_x port_y
  set best NULL
  set best_distance 0
  foreach entry $entries {
    set inst [lindex $entry 0]
    if {$inst eq $exclude || ($exclude ne "" && [first_stage $inst])} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set record [open $flow_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head_net NULL
  foreach pin [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
    set head_net [[[$pin getInst] findITerm Y] getNet]
  }
  set tail_pin [port_driver_input "scan_out\[$chain\]"]

  # chain as stitched
  set flops {}
  set net $head_net
  while {[set inst [scan_load $net]] ne "NULL"} {
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  buffered_loads $net visited
  if {$tail_pin ni $visited} {
    error "scan_reorder: chain $chain does not end on scan_out\[$chain\]"
  }

  set timed {}
  foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $tree_index $clock_net]} {
      error "scan_reorder: [$inst getName] is not on the clock tree"
    }
    lappend timed [list $inst [clock_arrival $inst] [dict get $tree_index $clock_net]]
  }
  set mean [dict get $means [expr {$chain < 30 ? "clk" : "pclk"}]]

  # ends near the mean arrival, and near their ports
  # Among the flops within a few ps of the mean, the head is the one nearest
  # scan_in and the tail the one nearest scan_out. Chosen by arrival alone,
  # the tail of one chain in run clean-a stood about 150 um from its port.
  set by_distance {}
  foreach entry $timed {
    lappend by_distance [list {*}$entry [expr {abs([lindex $entry 1] - $mean)}]]
  }
  set by_distance [lsort -real -index 3 $by_distance]
  set window [expr {[lindex $by_distance 0 3] + $end_window_ps}]
  set near_mean {}
  foreach entry $by_distance {
    if {[lindex $entry 3] <= $window} {
      lappend near_mean $entry
    }
  }
  set head [nearest_flop $near_mean "scan_in\[$chain\]" {}]
  set tail [nearest_flop $near_mean "scan_out\[$chain\]" $head]
  if {$tail eq "NULL"} {
    foreach entry [lrange $by_distance 1 end] {
      if {[lindex $entry 0] ne $head && ![first_stage [lindex $entry 0]]} {
        set tail [lindex $entry 0]
        break
      }
    }
  }
  if {$tail eq "NULL"} {
    error "scan_reorder: chain $chain has no flop that can drive its output"
  }

  # body in tree order, by falling arrival on each leaf net
  set body {}
  foreach entry $timed {
    if {[lindex $entry 0] ne $head && [lindex $entry 0] ne $tail} {
      lappend body $entry
    }
  }
  set body [lsort -integer -index 2 [lsort -real -decreasing -index 1 $body]]
  set order [list $head {*}[lmap entry $body {lindex $entry 0}] $tail]

  # rewire
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  set net $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $tail_pin disconnect
  $tail_pin connect $net
  puts $record [format "chain %d length %d first %s last %s mean_arrival_ps %.1f" $chain [llength $order] \
    [$head getName] [$tail getName] $mean]
}
close $record

# scan output buffers beside their pins
# The placer leaves a scan_out buffer anywhere between its chain's tail and
# the pin. In run close-a, scan_out[29] was driven over about 150 um of wire
# from a buffer in the east half, 196 ps of slew at global route that the
# repair there did not mend. Each buffer now stands at its pin, so the long
# wire is the buffer's input, an inner net that repair can split.
set core [$block getCoreArea]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [[port_driver_input "scan_out\[$chain\]"] getInst]
  set box [[lindex [$port getBPins] 0] getBBox]
  set master [$driver getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2))}]
  $driver setLocation $x $y
}
