source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/leaf_guides.tcl
source [file dirname [info script]]/eco_edit.tcl

# Timing round on a routed database
# Each repair stage's result is timed again here on its own extraction,
# since an edit and its reroute move slack: in run clean-b the repair stage
# took the window banks' write data from +5.0 to -7.6 ps at SS, and the
# clock repeater stage moved a register's hold at FF to -3.1 ps in run
# rebuild-c. Setup at SS and hold at both corners below 2 ps, or any slew
# or capacitance violation, is repaired with the margins of the repair stage
# (flow/eco.tcl); otherwise the round changes nothing. The round repairs
# no clock net: that is the repeater stage's work.
#   ECO_DB    routed database with the guides of every net
#   ECO_SPEF  its extraction
open_routed $::env(ECO_DB) $::env(ECO_SPEF)
set block [ord::get_db_block]

report_misses "before the timing round"
set trigger 2e-12
set setup_slack [[worst_path max slow] slack]
set hold_slack [expr {min([[worst_path min fast] slack], [[worst_path min slow] slack])}]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $slews $caps]
if {$setup_slack >= $trigger && $hold_slack >= $trigger && $slews == 0 && $caps == 0} {
  puts "eco: nothing to repair"
  exit 0
}

set before [cell_snapshot $block]
global_route -start_incremental
if {$slews > 0 || $caps > 0} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {$setup_slack < $trigger} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
}
repair_timing -hold -hold_margin 5 -max_utilization 70 -max_buffer_percent 5
report_misses "after the timing round (new nets estimated)"
legalize_changed $block $before
lassign [changed_nets $block $before] touched boxes
check {[dict size $touched] > 0} "the timing round changed nets ([dict size $touched])"
set touched [add_neighbour_nets $block $touched $boxes 0.2]
finish_edit $block $touched
if {$failures > 0} {
  exit 1
}
write_stage 5_3_eco_guided
