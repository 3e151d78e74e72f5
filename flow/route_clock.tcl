source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/leaf_guides.tcl
source [file dirname [info script]]/eco_common.tcl

# Clock nets routed first (stage 5_2_clock)
# The specification keeps the clock trunk on M6-M7 and the leaf nets on
# M2-M5, each apart from pin access. Routed together with the signal nets,
# the detailed router left clock wires off the layers of their guides
# (run close-b: 1,344 shapes on 130 trunk and 44 leaf nets), though the
# guides were on the right layers. Here the clock nets are routed alone,
# while every track is free, on guides moved to their layers; the signal
# route (flow/route_detail.tcl) then holds their wires as obstructions.
#
# Every other net loses its guides for this session, and the router routes
# no net without guides; its pins stay obstructions, so the clock wires keep
# clear of them. (Marking those nets special as well, as run clkfirst-a did,
# stopped a trial on a small block with DRT-0300.) The signal nets take their
# guides back from the global route (flow/copy_guides.tcl).
load_stage $flow_dir/5_1_grt.odb
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal M2-M7
raise_trunk_guides
lower_leaf_guides

set clock [dict create]
foreach type {trunk leaf} {
  foreach net [leaf_guide_nets $block $type] {
    dict set clock [$net getName] $type
  }
}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $clock [$net getName]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    error "route_clock: signal net [$net getName] has wires before detailed routing"
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  lappend held $net
}
puts "route_clock: [dict size $clock] clock nets to route, [llength $held] other nets held back"

file delete -force $flow_dir/reports/5_2_clock_drc.rpt
detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $flow_dir/reports/5_2_clock_drc.rpt

set violations [router_violations $flow_dir/reports/5_2_clock_drc.rpt]
set unrouted 0
dict for {name type} $clock {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    incr unrouted
  }
}
check {$violations == 0} "the clock nets route with no violations ($violations)"
check {$unrouted == 0} "every clock net has wires ($unrouted without)"
if {$failures > 0} {
  exit 1
}
write_stage 5_2_clock
