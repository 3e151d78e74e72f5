set block [ord::get_db_block]
set scan_limit [expr {[info exists ::env(SCAN_CHAIN_LIMIT)] ? $::env(SCAN_CHAIN_LIMIT) : 500}]
set clk_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29}
set pclk_chains {30 31}

# flops by clock
set pclk_names {}
foreach cell [all_registers -clock pclk -cells] {
  dict set pclk_names [[sta::sta_to_db_inst $cell] getName] 1
}
set clk_names {}
foreach cell [all_registers -clock clk -cells] {
  dict set clk_names [[sta::sta_to_db_inst $cell] getName] 1
}
set clk_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set on_clk [dict exists $clk_names $name]
  set on_pclk [dict exists $pclk_names $name]
  if {$on_clk == $on_pclk} {
    error "scan_stitch: $name is clocked by [expr {$on_clk ? {both clocks} : {no clock}}]"
  }
  if {$on_clk} {
    lappend clk_flops $inst
  } else {
    lappend pclk_flops $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc first_stage {inst} {
  return [regexp {(^|\.)stage1\$} [$inst getName]]
}

# Chains are cut from the flops sorted west to east, so each covers a
# vertical stripe. A chain runs south through the west half of its stripe and
# back north through the east half, so both ends are near its ports on the
# north edge.
proc order_chains {flops count limit} {
  set length [expr {([llength $flops] + $count - 1) / $count}]
  if {$length > $limit} {
    error "scan_stitch: [llength $flops] flops need chains of $length, over the limit of $limit on $count chains"
  }
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[centre $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * [llength $placed] / $count}]
    set last [expr {($chain + 1) * [llength $placed] / $count - 1}]
    set stripe [lrange $placed $first $last]
    set half [expr {[llength $stripe] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $stripe $half end]]
    set order {}
    foreach entry [concat $down $up] {
      lappend order [lindex $entry 0]
    }

    # a synchronizer's first stage never drives a chain output
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [first_stage [lindex $order $end]]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
    }
    if {[first_stage [lindex $order end]]} {
      error "scan_stitch: chain $chain holds only synchronizer first stages"
    }
    lappend chains $order
  }
  return $chains
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $pin connect $net
  }
  return $net
}

proc tied_off {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc remove_unused_tie {net} {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}

# The chain output replaces the constant that the RTL drives on scan_out.
# Where the port has no buffer yet, one is added.
proc connect_output {net port_name index} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  set driver {}
  foreach pin [$port_net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    if {![tied_off $tie_net]} {
      error "scan_stitch: $port_name is not tied off, so it may already be stitched"
    }
    $input disconnect
    $input connect $net
  } elseif {[tied_off $port_net]} {
    set tie_net $port_net
    $port disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_out_buffer_$index"]
    set buffer_net [odb::dbNet_create $block "scan_out_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $port connect $buffer_net
  } else {
    error "scan_stitch: $port_name is driven by neither a tie nor a port buffer"
  }
  remove_unused_tie $tie_net
}

proc stitch {chains indices} {
  set block [ord::get_db_block]
  foreach chain $chains index $indices {
    set input_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
      [$inst findITerm SI] connect $input_net
      set input_net [output_net $inst]
    }
    connect_output $input_net "scan_out\[$index\]" $index
    puts "scan_stitch: chain $index has [llength $chain] flops"
  }
}

stitch [order_chains $clk_flops [llength $clk_chains] $scan_limit] $clk_chains
stitch [order_chains $pclk_flops [llength $pclk_chains] $scan_limit] $pclk_chains

# port buffers on the chain inputs
foreach index [concat $clk_chains $pclk_chains] {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net "scan_in\[$index\]" -buffer_name "scan_in_buffer_$index"
}
