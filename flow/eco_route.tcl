source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl

# Repair stage, routing session
# First session (ECO_CONTINUE unset): reads the repaired database with its
# guides (flow/eco.tcl) and routes the nets that lost their wires there and
# the nets listed in 5_3_eco_extra.txt. flow/eco_route.py lists the nets near
# a pin on which the router stopped with DRT-1231 (eco_nets_to_route in
# flow/eco_common.tcl).
# Later sessions (ECO_CONTINUE=1): read the routed database that the session
# before wrote when it ended with violations (5_3_eco_partial.odb), and route
# again only the nets listed in 5_3_eco_again.txt: the nets of the violations
# left, on both sides, and the nets near a pin that stopped the router. They
# are routed on their guides in the repaired database. A violation against a net that kept its wires is one
# that the router cannot mend by itself (run close-b: one M2 short after 64
# passes), since it moves no wire of such a net.
set continuing [expr {[info exists ::env(ECO_CONTINUE)] && $::env(ECO_CONTINUE) eq "1"}]
set partial $flow_dir/5_3_eco_partial.odb
if {$continuing} {
  load_stage $partial
} else {
  file delete -force $partial
  load_stage $flow_dir/5_3_eco_guided.odb
}
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

set routed [eco_nets_to_route $block $flow_dir $continuing]
puts "eco: [dict size $routed] nets to route, $::eco_extra of them beside pins without access, $::eco_named named by an earlier session"

# Nets that keep their wires lose their guides. With guides, the router
# routes a net again over its old wires: in run eco-b its track assignment
# took every net of the block (708,078 wires, against 23,566 in eco-c
# without them).
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $routed [$net getName]]} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] > 0} {
    foreach guide $guides {
      odb::dbGuide_destroy $guide
    }
    incr unguided
  }
}
puts "eco: guides of $unguided unchanged nets removed"

set_routing_layers -signal M2-M7
# 24 passes: in run eco-h2 two violations were left from the fourth pass to
# pass 21 and one at pass 23; in close-b's repair one M2 short against a net
# that kept its wires was left after 64 passes. The next session routes the
# nets on both sides of each violation left again, from these wires.
file delete -force $flow_dir/reports/5_3_eco_drc.rpt
detailed_route -droute_end_iter 24 -verbose 1 \
  -output_drc $flow_dir/reports/5_3_eco_drc.rpt
set violations [router_violations $flow_dir/reports/5_3_eco_drc.rpt]
check {$violations == 0} "the router ends with no violations ($violations)"
check {![catch {check_placement -verbose}]} "placement is legal after the repair"
if {$failures > 0} {
  if {$violations > 0} {
    # the next session starts from these wires
    write_db $partial.tmp
    file rename -force $partial.tmp $partial
    puts "eco: routed database with $violations violations written to 5_3_eco_partial.odb"
  }
  exit 1
}
write_stage 5_3_eco
# Routed slacks come from the stage's own extraction in a later session
# (flow/report_eco.tcl): the extractor does not annotate this session's timer.
