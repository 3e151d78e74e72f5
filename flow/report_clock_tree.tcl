source [file dirname [info script]]/common.tcl

# Clock arrival at every register, latch and SRAM clock pin, grouped by the
# clock gate above it (or by the port when no gate is above), with the
# arrival at each gate's own clock pin, at the slow corner with placement or
# global-route parasitics.
load_stage $::env(TREE_DB)
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {$::env(TREE_PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# the gate or port that heads each clock net, with the buffer count below it
set head_cache {}
proc head_of {net} {
  global head_cache
  if {[dict exists $head_cache $net]} {
    return [dict get $head_cache $net]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set bterms [$net getBTerms]
    set result [list port:[[lindex $bterms 0] getName] 0]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set result [list [$inst getName] 0]
    } else {
      set input NULL
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          set input [$pin getNet]
        }
      }
      if {$input eq "NULL"} {
        error "report_clock_tree: [$inst getName] has no input net"
      }
      lassign [head_of $input] head depth
      set result [list $head [expr {$depth + 1}]]
    }
  }
  dict set head_cache $net $result
  return $result
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

set groups {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "report_clock_tree: [get_full_name $pin] is not connected"
  }
  lassign [head_of [$iterm getNet]] head depth
  set kind register
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set kind sram
  }
  dict lappend groups [list $head $kind] [list [arrival $pin] $depth]
}

proc root_of {head} {
  while {![string match port:* $head]} {
    set inst [[ord::get_db_block] findInst $head]
    lassign [head_of [[$inst findITerm CLK] getNet]] head depth
  }
  return [string range $head 5 end]
}

proc class_of {head kind} {
  if {$kind eq "sram"} { return sram }
  if {[root_of $head] eq "pclk"} { return pclk }
  if {[string match port:* $head]} { return "ungated clk" }
  if {[string match u_axi_rd.* $head]} { return "axi read gates" }
  if {[string match u_axi_wr.* $head]} { return "axi write gates" }
  return "other gates"
}

set report [open $::env(TREE_REPORT) w]
puts $report [format "%-58s %6s %8s %8s %8s %8s %6s" group pins gate_ps min_ps mean_ps max_ps levels]
set classes {}
set all_registers {}
foreach key [lsort [dict keys $groups]] {
  lassign $key head kind
  set values [dict get $groups $key]
  set arrivals [lmap value $values {lindex $value 0}]
  set depths [lmap value $values {lindex $value 1}]
  set gate_arrival "-"
  if {![string match port:* $head]} {
    set gate_arrival [format %.1f [arrival [get_pins $head/CLK]]]
  }
  set sorted [lsort -real $arrivals]
  set sum 0.0
  foreach value $arrivals { set sum [expr {$sum + $value}] }
  puts $report [format "%-58s %6d %8s %8.1f %8.1f %8.1f %3d-%-2d" "$head ($kind)" [llength $arrivals] \
    $gate_arrival [lindex $sorted 0] [expr {$sum / [llength $arrivals]}] [lindex $sorted end] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
  dict lappend classes [class_of $head $kind] {*}$arrivals
}

puts $report ""
puts $report [format "%-24s %6s %8s %8s %8s %8s" class pins min_ps mean_ps max_ps spread_ps]
set spread_pool {}
foreach class [lsort [dict keys $classes]] {
  set sorted [lsort -real [dict get $classes $class]]
  set sum 0.0
  foreach value $sorted { set sum [expr {$sum + $value}] }
  puts $report [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" $class [llength $sorted] [lindex $sorted 0] \
    [expr {$sum / [llength $sorted]}] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  if {$class ne "sram" && $class ne "pclk"} {
    lappend spread_pool {*}$sorted
  }
}
set spread_pool [lsort -real $spread_pool]
puts $report [format "clk registers outside the SRAM branches: %d pins, %.1f to %.1f ps, spread %.1f ps" \
  [llength $spread_pool] [lindex $spread_pool 0] [lindex $spread_pool end] \
  [expr {[lindex $spread_pool end] - [lindex $spread_pool 0]}]]
close $report
