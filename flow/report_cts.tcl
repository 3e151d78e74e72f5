estimate_parasitics -placement
set report_file $flow_dir/reports/4_cts.rpt
set report [open $report_file w]

proc worst {path_delay corner {to {}}} {
  set options [list -path_delay $path_delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {$to ne ""} {
    lappend options -to $to
  }
  set path [lindex [find_timing_paths {*}$options] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format "%.1f ps at %s" [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}

set clock_buffers 0
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match clkbuf* $name] || [string match sram_clkbuf* $name]} {
    incr clock_buffers
  } elseif {[string match hold* $name]} {
    incr hold_buffers
  }
}

set sram_data_pins [get_pins -hierarchical {*u_macro/wd_in* *u_macro/addr_in* *u_macro/we_in *u_macro/ce_in}]
puts $report "clock buffers: $clock_buffers"
puts $report "hold buffers: $hold_buffers"
puts $report "setup, slow corner: [worst max slow]"
puts $report "hold, fast corner: [worst min fast]"
puts $report "hold, slow corner: [worst min slow]"
puts $report "SRAM input hold, fast corner: [worst min fast $sram_data_pins]"
puts $report [format "setup TNS: %.1f ps" [total_negative_slack -max]]
lassign [slvt_share] slvt total
puts $report [format "SLVT %d of %d cells (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
close $report

foreach corner {slow fast} {
  report_clock_latency -clocks {clk pclk} -scenes $corner >> $report_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -corner fast -digits 1 >> $report_file
report_checks -path_delay min -corner fast -to $sram_data_pins -digits 1 >> $report_file
