lassign $argv log_file checks failing

# Every line must be a verdict or the closing count. Given a failing item, the
# run must fail on that item alone, as a deliberately broken netlist must.
set passed {}
set failed {}
set closing {}
set input [open $log_file]
while {[gets $input line] >= 0} {
  if {$closing ne ""} {
    puts "check_log: line after the closing count: $line"
    exit 1
  }
  if {[regexp {^pass: (\S+(?: [0-9]+)?)} $line -> item]} {
    lappend passed $item
  } elseif {[regexp {^FAIL: (\S+(?: [0-9]+)?)} $line -> item]} {
    lappend failed $item
  } elseif {[regexp {^[a-z-]+: ([0-9]+) passed, ([0-9]+) failed$} $line -> pass_count fail_count]} {
    set closing [list $pass_count $fail_count]
  } else {
    puts "check_log: unparsed line: $line"
    exit 1
  }
}
close $input

if {$closing eq ""} {
  puts "check_log: $log_file has no closing count"
  exit 1
}
if {[lindex $closing 0] != [llength $passed] || [lindex $closing 1] != [llength $failed]} {
  puts "check_log: the closing count does not match the verdicts"
  exit 1
}
if {[llength $passed] + [llength $failed] != $checks} {
  puts "check_log: [expr {[llength $passed] + [llength $failed]}] verdicts, $checks expected"
  exit 1
}

if {$failing eq ""} {
  if {[llength $failed] > 0} {
    puts "check_log: failed on [join $failed {, }]"
    exit 1
  }
  puts "check_log: all $checks checks passed"
} else {
  if {$failed ne [list $failing]} {
    puts "check_log: the broken netlist should fail on $failing alone, it failed on [expr {[llength $failed] ? [join $failed {, }] : {nothing}}]"
    exit 1
  }
  puts "check_log: failed on $failing alone, as it must"
}
