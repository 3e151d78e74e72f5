source [file dirname [info script]]/common.tcl

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/6_final.odb"}]
read_db $check_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]

# The long edge must be 1.5 times the short one to within one step of the
# manufacturing grid, and horizontal, so that it faces south.
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  set width [$box dx]
  set height [$box dy]
  set excess [expr {$width - 1.5 * $height}]
  puts [format "%s: %.3f x %.3f um, ratio %.5f, width minus 1.5 x height %.3f um" \
    $name [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
    [expr {double($width) / $height}] [expr {$excess / $dbu}]]
  check {$width > $height} "$name has its long edge on the south side"
  check {abs($excess) <= $grid} [format "%s is 3:2 to within the manufacturing grid (%.3f um off)" $name [expr {$excess / $dbu}]]
}

if {$failures > 0} {
  puts "check_outline: $failures checks failed"
  exit 1
}
puts "check_outline: all checks passed"
