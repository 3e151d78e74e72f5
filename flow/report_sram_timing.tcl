source [file dirname [info script]]/common.tcl

# Setup at SS and hold at FF on every SRAM's inputs, setup on the paths from
# its read data, and the macro's clock arrival against the mean of the clk
# registers: an early SRAM clock buys input hold, costs input setup and gives
# the read data more time.
load_stage $::env(SRAM_DB)
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
# placement, global_route, or the name of a SPEF of the routed wires
if {$::env(SRAM_PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
} elseif {$::env(SRAM_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SRAM_PARASITICS)
  }
}

proc worst_slack {delay corner options} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
    -sort_by_slack {*}$options] 0]
  if {$path eq ""} {
    return "-"
  }
  return [format %.1f [expr {[$path slack] * 1e12}]]
}

set total 0.0
set registers [all_registers -clock clk -clock_pins]
foreach pin $registers {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / [llength $registers]}]

set report [open $::env(SRAM_REPORT) w]
puts $report [format "clk registers: mean arrival %.1f ps at SS" $mean]
puts $report [format "%-44s %9s %9s %9s %9s %9s" macro clock_ps early_ps in_setup in_hold out_setup]
foreach inst [get_cells -hierarchical *u_macro] {
  set name [get_full_name $inst]
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    continue
  }
  set clock [get_property [get_pins $name/clk] arrival_max_rise]
  set inputs [get_pins -quiet [lmap pattern {wd_in* addr_in* we_in ce_in} {string cat $name/ $pattern}]]
  set outputs [get_pins $name/* -filter "direction == output"]
  puts $report [format "%-44s %9.1f %9.1f %9s %9s %9s" $name $clock [expr {$mean - $clock}] \
    [worst_slack max slow [list -to $inputs]] [worst_slack min fast [list -to $inputs]] \
    [worst_slack max slow [list -through $outputs]]]
}
close $report
