source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/leaf_guides.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/clock_routing.tcl

# Clock trunk routed first (stages 5_2_clock_0 to 5_2_clock_5)
# Round 0: the trunk nets alone, on guides raised to M6-M7, with M2-M5
# obstructed outside the windows around their pins (flow/clock_routing.tcl).
# Every other net loses its guides for this session, and the router routes
# no net without guides; their pins stay obstructions.
# A net may still pass through the window of another net's pin, or run on
# M2-M5 from one of its own windows into a neighbouring one. Rounds 1 to 5
# route such nets again, alone, with only their own pins' windows open and
# the other trunk wires held. In run clkwin-b three such rounds took 78 nets
# to 42, 33 and 28, the nets of one round using each other's windows; from
# round 3 on, the nets of one round lie apart from each other (apart_nets),
# so that none passes through another's window. Each
# round is a session of its own: a second
# detailed_route in one session wrote back the first one's wires, ignoring
# a new layer range and new obstructions (run route-twice).
# The signal route (flow/route_windows.tcl) then holds the trunk's wires and
# takes the other nets' guides back from the global route.
set round $::env(CLOCK_ROUND)
set block_loaded [expr {$round == 0 ? "$flow_dir/5_1_grt.odb" : "$flow_dir/5_2_clock_[expr {$round - 1}].odb"}]
load_stage $block_loaded
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Windows of 1.4 um: the check allows 1.5.
set grow [expr {round(1.4 * $dbu)}]
set strip [expr {round(0.02 * $dbu)}]
set reach [expr {round(1.5 * $dbu)}]
set trunk [leaf_guide_nets $block trunk]

set held {}
if {$round == 0} {
  raise_trunk_guides
  set names {}
  foreach net $trunk {
    dict set names [$net getName] 1
  }
  set others 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $names [$net getName]]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      error "route_clock: net [$net getName] has wires before detailed routing"
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    incr others
  }
  set routing $trunk
  puts "route_clock: round 0, [llength $trunk] trunk nets to route, $others other nets without guides"
} else {
  # The trunk nets off their layers keep their raised guides and lose their
  # wires; from round 3 on, only those that lie apart from each other, and
  # the others wait for a later round with their wires held.
  set off_before [trunk_nets_off $trunk $reach]
  if {$round >= 3} {
    lassign [apart_nets $off_before [expr {round(2.0 * $dbu)}]] routing waiting
  } else {
    set routing $off_before
    set waiting {}
  }
  if {[llength $routing] == 0} {
    puts "route_clock: round $round, no trunk net off its layers: the database passes through"
    write_stage 5_2_clock_$round
    exit 0
  }
  set names {}
  foreach net $routing {
    dict set names [$net getName] 1
  }
  set others {}
  foreach net $trunk {
    if {![dict exists $names [$net getName]]} {
      lappend others $net
    }
  }
  set held [hold_wires $block $others]
  foreach net $routing {
    if {[llength [$net getGuides]] == 0} {
      error "route_clock: trunk net [$net getName] has no guides"
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts "route_clock: round $round, [llength $routing] of [llength $off_before] trunk nets off their layers\
    routed again, [llength $waiting] left for a later round"
}

set obstructions [obstruct_outside_windows $block {M2 M3 M4 M5} [trunk_pin_boxes $routing] $grow $strip]
set_routing_layers -signal M2-M7
set report $flow_dir/reports/5_2_clock_${round}_drc.rpt
file delete -force $report
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $report
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set changed 0
if {[llength $held] > 0} {
  set changed [release_wires $block $held]
}

# A violation against an obstruction is one against a window or, after the
# first round, against a held trunk wire: each round must end clean.
set counts [violations_by_source $report]
set off [trunk_nets_off $trunk $reach]
set unrouted 0
foreach net $trunk {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
# Nets still off their layers go to the next round; after the last, the
# project's layer check (make check-routing-layers) judges the layout.
puts "route_clock: round $round: [dict get $counts nets] violations between nets, [dict get $counts obstruction]\
  against obstructions, [llength $off] trunk nets below M6 beyond pin access, $unrouted without wires"
set left [expr {[dict get $counts nets] + [dict get $counts obstruction]}]
check {$left == 0} "the round ends with no violations ($left)"
check {$unrouted == 0} "every trunk net has wires ($unrouted without)"
check {$changed == 0} "the held trunk nets keep their wires ($changed changed)"
if {$failures > 0} {
  exit 1
}
write_stage 5_2_clock_$round
