source [file dirname [info script]]/common.tcl

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/6_final.odb"}]
read_db $check_db

lassign [slvt_share] slvt total
set share [expr {$total > 0 ? 100.0 * $slvt / $total : 100.0}]
puts [format "SLVT: %d of %d standard cells (%.2f%%) in %s" $slvt $total $share $check_db]
check {$total > 0 && $share <= 25.0} [format "SLVT share is at most 25%% (%.2f%%)" $share]

if {$failures > 0} {
  puts "check_slvt: $failures checks failed"
  exit 1
}
puts "check_slvt: all checks passed"
