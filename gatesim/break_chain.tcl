# Chain GATESIM_BROKEN_CHAIN loses its middle flop: the next flop's scan
# input is moved to the net ahead of it, so the chain is one flop short.
set chain $::env(GATESIM_BROKEN_CHAIN)
set block [ord::get_db_block]

# first scan input reached from a net, through any buffers
proc next_flop {net} {
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} {
      return $pin
    }
    if {[string match BUF* $master] && [[$pin getMTerm] getName] eq "A"} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set port [$block findBTerm "scan_in\[$chain\]"]
if {$port eq "NULL"} {
  error "break_chain: no port scan_in\[$chain\]"
}
set scan_inputs {}
set pin [next_flop [$port getNet]]
while {$pin ne "" && [llength $scan_inputs] <= 1000} {
  lappend scan_inputs $pin
  set pin [next_flop [[[$pin getInst] findITerm QN] getNet]]
}
if {[llength $scan_inputs] < 3} {
  error "break_chain: chain $chain has only [llength $scan_inputs] flops"
}

set middle [expr {[llength $scan_inputs] / 2}]
set skipped [lindex $scan_inputs $middle]
set moved [lindex $scan_inputs [expr {$middle + 1}]]
set ahead [$skipped getNet]
$moved disconnect
$moved connect $ahead
puts "break_chain: chain $chain of [llength $scan_inputs] flops now skips [[$skipped getInst] getName]"
