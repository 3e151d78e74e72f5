source [file dirname [info script]]/common.tcl

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/6_final.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$flow_dir/2_floorplan.odb"}]

# Taps and fill (the kit's decaps are spacers too) are left out, as when the
# floorplan was sized, so both figures compare with the planned 56%.
proc utilization {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  odb::dbDatabase_destroy $db
  return [list [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros $core_area]
}

foreach {stage file} [list "at the floorplan" $floorplan_db "after routing" $check_db] {
  lassign [utilization $file] percent cells macros core_area
  dict set figures $stage $percent
  puts [format "utilization %s: %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2) in %s" \
    $stage $percent $cells $macros $core_area $file]
}

set planned [dict get $figures "at the floorplan"]
set routed [dict get $figures "after routing"]
check {abs($planned - 56.0) <= 1.0} [format "utilization at the floorplan is 56%% within a point (%.2f%%)" $planned]

# Every repair step of the flow stops adding cells at 70%, so a routed design
# above it has grown outside the flow's own bound.
check {$routed <= 70.0} [format "utilization after routing is at most 70%% (%.2f%%)" $routed]

if {$failures > 0} {
  puts "check_utilization: $failures checks failed"
  exit 1
}
puts "check_utilization: all checks passed"
