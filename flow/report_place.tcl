estimate_parasitics -placement
set report [open $flow_dir/reports/3_place_timing.rpt w]

proc worst {path_delay corner} {
  set path [lindex [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format "%.1f ps at %s" [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}

puts $report "setup, slow corner: [worst max slow]"
puts $report "hold, fast corner: [worst min fast]"
puts $report "hold, slow corner: [worst min slow]"
puts $report [format "setup TNS: %.1f ps" [total_negative_slack -max]]

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $size}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lassign [slvt_share] slvt total
puts $report [format "cells: %d, %.1f um2; macros %.1f um2; utilization %.2f%%; SLVT %d (%.1f%%)" \
  $total $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $slvt [expr {100.0 * $slvt / $total}]]
close $report

report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $flow_dir/reports/3_place_timing.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $flow_dir/reports/3_place_timing.rpt
report_checks -path_delay min -corner fast -digits 1 >> $flow_dir/reports/3_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $flow_dir/reports/3_place_timing.rpt

check {[expr {100.0 * $slvt / $total}] <= 25.0} [format "SLVT share is at most 25%% (%.1f%%)" [expr {100.0 * $slvt / $total}]]
