# Shared by the repair and hold stages' sessions and their report
# (flow/eco.tcl, flow/eco_route.tcl, flow/eco_timing.tcl, flow/report_eco.tcl)

proc worst_path {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "eco: no $delay path at $corner"
  }
  return $path
}

proc report_misses {label} {
  puts "eco: $label"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
  foreach {delay corner} {max slow min fast min slow} {
    set path [worst_path $delay $corner]
    puts [format "eco: %s %s worst slack %.1f ps at %s" $label "$delay/$corner" \
      [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
  }
}


# The router's violations left in its report (-output_drc); -1 without one.
proc router_violations {report} {
  if {![file exists $report]} {
    return -1
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}
