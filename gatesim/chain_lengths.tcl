lassign $argv record_file netlist_file lengths_file
set chains 32
set chain_limit 500

# lengths as the flow stitched them
set lengths {}
set input [open $record_file]
while {[gets $input line] >= 0} {
  if {[regexp {^scan_stitch: chain ([0-9]+) has ([0-9]+) flops$} $line -> chain length]} {
    if {[dict exists $lengths $chain]} {
      puts "chain_lengths: chain $chain is recorded twice in $record_file"
      exit 1
    }
    dict set lengths $chain $length
  }
}
close $input

set total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $lengths $chain]} {
    puts "chain_lengths: chain $chain is missing from $record_file"
    exit 1
  }
  set length [dict get $lengths $chain]
  if {$length < 1 || $length > $chain_limit} {
    puts "chain_lengths: chain $chain has $length flops, outside 1 to $chain_limit"
    exit 1
  }
  incr total $length
}
if {[dict size $lengths] != $chains} {
  puts "chain_lengths: $record_file records [dict size $lengths] chains, not $chains"
  exit 1
}

# The record must account for every scan flop of the netlist, so a flop
# dropped from the chains or added after stitching shows up here.
set flops 0
set input [open $netlist_file]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*SDFHx[0-9]+_ASAP7_75t_S?L\s} $line]} {
    incr flops
  }
}
close $input
if {$flops != $total} {
  puts "chain_lengths: the record holds $total flops, the netlist $flops scan flops"
  exit 1
}

set output [open $lengths_file w]
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $output [format %x [dict get $lengths $chain]]
}
close $output
puts "chain_lengths: $chains chains, $total flops, longest [tcl::mathfunc::max {*}[dict values $lengths]]"
