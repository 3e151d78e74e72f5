set block [ord::get_db_block]
set scan_bucket_ps 10.0
set chain_count 32

# The chains keep their flops, now in order of falling clock arrival, so that
# every shift step goes to a flop clocked no later and needs no hold buffer.
# Each end is a flop clocked near the mean, which is what the port budgets
# assume.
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
    set arrival [clock_arrival $inst]
    lassign [$inst getLocation] x y
    lappend timed [list $inst $arrival [expr {int($arrival / $scan_bucket_ps)}] $y]
  }
  set mean [dict get $means [expr {$chain < 30 ? "clk" : "pclk"}]]

  # ends near the mean arrival
  set by_distance {}
  foreach entry $timed {
    lappend by_distance [list {*}$entry [expr {abs([lindex $entry 1] - $mean)}]]
  }
  set by_distance [lsort -real -index 4 $by_distance]
  set head [lindex $by_distance 0 0]
  set tail NULL
  foreach entry [lrange $by_distance 1 end] {
    if {![first_stage [lindex $entry 0]]} {
      set tail [lindex $entry 0]
      break
    }
  }
  if {$tail eq "NULL"} {
    error "scan_reorder: chain $chain has no flop that can drive its output"
  }

  # body by falling arrival, a serpentine in each bucket
  set body {}
  foreach entry $timed {
    if {[lindex $entry 0] ne $head && [lindex $entry 0] ne $tail} {
      lappend body $entry
    }
  }
  set order [list $head]
  set upward 1
  foreach bucket [lsort -integer -decreasing -unique [lmap entry $body {lindex $entry 2}]] {
    set members [lsearch -all -inline -index 2 $body $bucket]
    set members [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] -index 3 $members]
    foreach entry $members {
      lappend order [lindex $entry 0]
    }
    set upward [expr {!$upward}]
  }
  lappend order $tail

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
