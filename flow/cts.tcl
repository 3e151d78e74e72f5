source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_leaves.tcl

load_stage $flow_dir/3_place.odb
read_mode_sdc func
set_dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The builder would put the macros on a tree of their own, clocked apart from
# their flops. They join the register tree after it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin [$pin getNet]
    $pin disconnect
  }
}

# The gates are sized before the build so that the builder balances the
# tree with the delays it will keep.
size_clock_gates ICGx4_ASAP7_75t_L

clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 40 \
  -macro_clustering_size 2 \
  -macro_clustering_max_diameter 20 \
  -distance_between_buffers 50 \
  -balance_levels \
  -repair_clock_nets \
  -dont_use_dummy_load

# No dummy loads: the global router routes a clock net that drives an
# inverter as a signal. In run clean-a, upper nets of the AXI read slots'
# subtrees with such loads ran up to 180 um on M4-M5, with 141 ps of slew at
# SS. Without them, the global route of run grt-l3-d gave those nets M6-M7.
#
# The builder takes the 136 clock gates for macros and clusters them in
# fours up to 168 um apart by default. In run grt-l3-d that gave the gates'
# clock pins arrivals from 205 to 402 ps at SS; at most two gates 20 um apart
# share a buffer here.
#
# Clock slew at SS on placement parasitics, tree of run cts-l3: 114 ps on
# leaf nets whose buffer stood up to 59 um from its flops, 75 ps behind
# ICGx1 gates, 72 ps at the first buffer 67 um from the clk port, 84 ps on
# trunk nets over 60 um long. Leaves move to their sinks, gates are sized up,
# the port gets a buffer of its own, and the builder buffers the trunk every
# 50 um.
move_leaf_buffers 10
buffer_clock_port clk BUFx16f_ASAP7_75t_L

proc input_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

# SRAM clock pins on the register tree
# Each macro gets a buffer of its own beside its clock pin (BUFx12f: the
# 25 fF clock pin gave 65 ps of slew behind a BUFx4), fed from the net
# of the nearest clock gate on clk. The macro is then clocked about one gated
# subtree ahead of its flops, which gives its inputs the 50 ps of hold that
# the view asks for without delay buffers.
proc reaches_root {net root} {
  while {$net ne "NULL" && $net ne $root} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [input_net $driver]
  }
  return [expr {$net eq $root}]
}

set root [[$block findBTerm clk] getNet]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {[reaches_root $net $root]} {
      lappend gates $inst
    }
  }
}
puts "cts: [llength $gates] clock gates on clk"

set dbu [$block getDbUnitsPerMicron]
set index 0
foreach {pin old_net} $sram_clock_pins {
  set macro [$pin getInst]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $gate
      set best_distance $distance
    }
  }
  set parent [[$best findITerm CLK] getNet]
  $pin connect $parent
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [list [$macro getName]/clk] \
    -location [list [expr {($x - 2 * $dbu) / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_clkbuf_$index
  set net [$pin getNet]
  if {$net eq $parent} {
    error "cts: no buffer was inserted for [$macro getName]"
  }
  $net setSigType CLOCK
  puts [format "cts: %s clk from %s beside %s (%.1f um away)" [$macro getName] [$parent getName] \
    [$best getName] [expr {double($best_distance) / $dbu}]]
  incr index
}

# chains in order of clock arrival
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]

# Clock slew target on placement parasitics: 55 ps, so that the routed
# tree, about 1.2 times slower at its worst pin (run signoff-drt), keeps the
# 70 ps limit at SS.
# Spans are bounded at 60 um for leaves and 70 um for trunk nets, in up to
# four rounds, since a copied driver adds a load to the net above it. On the
# routed wires of run rebuild-c the trunk nets over 100 um read up to 55.6 ps
# at SS, and the worst of them read 88.4 ps in run clean-b, whose route of
# the same tree differed.
size_clock_drivers 55.0 3
if {[split_clock_nets 55.0 {estimate_parasitics -placement} split 60.0 70.0 4] > 0} {
  size_clock_drivers 55.0 3
}

# In run tree-d, these steps left the register groups' mean arrivals 277
# to 408 ps at SS (482 ps at the latest pin): the builder's latency balancing
# ran before them.
balance_clock_tree clk BUFx2_ASAP7_75t_L 0.95 20.0 4
estimate_parasitics -placement
source $project_dir/flow/scan_reorder.tcl

global_connect
write_stage 4_1_tree
