set block [ord::get_db_block]
set report_file $flow_dir/reports/5_1_grt.rpt
set report [open $report_file w]

# overflow after the last incremental pass
set congestion $flow_dir/reports/5_1_congestion_final.rpt
set overflow 0
if {[file exists $congestion]} {
  set stream [open $congestion]
  foreach line [split [read $stream] \n] {
    if {[string match "*violation type*" $line]} {
      incr overflow
    }
  }
  close $stream
}
puts $report "congested gcells: $overflow"
check {$overflow == 0} "global route has no overflow ($overflow congested gcells)"

# clock guide layers
# A leaf net drives register, gate or SRAM clock pins; every other clock net
# belongs to the trunk.
proc is_leaf {net} {
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && ![string match BUF* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaf_high {}
set trunk_low 0
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  set leaf [is_leaf $net]
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$leaf && $layer in {M6 M7}} {
      lappend leaf_high [$net getName]
      break
    }
  }
}
set leaf_high [lsort -unique $leaf_high]
puts $report "clock nets: $clock_nets, leaf nets with guides on M6-M7: [llength $leaf_high]"
foreach name [lrange $leaf_high 0 19] {
  puts $report "  $name"
}

estimate_parasitics -global_routing
proc worst {path_delay corner} {
  set path [lindex [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format "%.1f ps at %s" [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts $report "hold buffers: $hold_buffers"
puts $report "setup, slow corner: [worst max slow]"
puts $report "hold, fast corner: [worst min fast]"
puts $report "hold, slow corner: [worst min slow]"
puts $report [format "setup TNS: %.1f ps" [total_negative_slack -max]]
lassign [slvt_share] slvt total
puts $report [format "SLVT %d of %d cells (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -corner fast -digits 1 >> $report_file
