source [file dirname [info script]]/common.tcl

read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design mce
read_mode_sdc func

set counts [dict create macros 0 flops 0 buffers 0 ties 0 logic 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    dict incr counts macros
    continue
  }
  set cell_area [expr {$cell_area + $size}]
  switch -glob [$master getName] {
    DFF* { dict incr counts flops }
    BUF* { dict incr counts buffers }
    TIE* { dict incr counts ties }
    default { dict incr counts logic }
  }
}
lassign [slvt_share] slvt total

set report [open $flow_dir/reports/synth_count.txt w]
puts $report "lanes $::env(LANES)"
puts $report "instances [expr {$total + [dict get $counts macros]}]"
dict for {kind count} $counts {
  puts $report "$kind $count"
}
puts $report "instances_without_buffers_and_ties [expr {$total + [dict get $counts macros] - [dict get $counts buffers] - [dict get $counts ties]}]"
puts $report "flops_clk [llength [all_registers -clock clk -cells]]"
puts $report "flops_pclk [llength [all_registers -clock pclk -cells]]"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $total}]]
close $report
