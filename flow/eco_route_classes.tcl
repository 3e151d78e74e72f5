source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/leaf_guides.tcl
source [file dirname [info script]]/clock_routing.tcl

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
#
# The nets to route go through up to three sessions, one a class, each an
# OpenROAD session of its own (ECO_CLASS), since a second detailed_route in
# one session wrote back the first one's wires (run route-twice):
#   trunk: finds the nets to route, as above, and writes their names to
#     5_3_eco_routed.txt; routes the trunk nets among them with every other
#     wire detached, the other trunk wires held and M2-M5 obstructed outside
#     the windows of their pins, as the trunk route does (flow/route_clock.tcl);
#   leaf: routes the leaf nets among them bounded to M2-M5, the trunk held;
#   signal: routes the rest on M2-M7 with every clock wire held, and judges
#     the three sessions' violations together.
# The first two pass their database on in 5_3_eco_class.odb. A session
# routes only its own class: the other routed nets' guides are set aside
# while it runs.
set class $::env(ECO_CLASS)
set routed_file $flow_dir/5_3_eco_routed.txt
set class_db $flow_dir/5_3_eco_class.odb
set report_base $flow_dir/reports/5_3_eco_drc.rpt
set continuing [expr {[info exists ::env(ECO_CONTINUE)] && $::env(ECO_CONTINUE) eq "1"}]
set partial $flow_dir/5_3_eco_partial.odb
if {$class ne "trunk"} {
  load_stage $class_db
  set ::clock_tree_built 1
  read_mode_sdc func
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  set block [ord::get_db_block]
  set routed [dict create]
  set stream [open $routed_file]
  foreach name [split [string trimright [read $stream] "\n"] "\n"] {
    if {[$block findNet $name] eq "NULL"} {
      error "eco_route: no net $name (5_3_eco_routed.txt)"
    }
    dict set routed $name 1
  }
  close $stream
} else {
  foreach path [list $report_base $report_base.trunk $report_base.leaf $report_base.signal $class_db] {
    file delete -force $path
  }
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
  set stream [open $routed_file w]
  foreach name [dict keys $routed] {
    puts $stream $name
  }
  close $stream
}

# 24 passes: in run eco-h2 two violations were left from the fourth pass to
# pass 21 and one at pass 23; in close-b's repair one M2 short against a net
# that kept its wires was left after 64 passes. The next session routes the
# nets on both sides of each violation left again, from these wires.
set trunk [leaf_guide_nets $block trunk]
set leaves [leaf_guide_nets $block leaf]
set kind {}
foreach net $trunk {
  dict set kind [$net getName] trunk
}
foreach net $leaves {
  dict set kind [$net getName] leaf
}
set mine {}
set set_aside {}
dict for {name _} $routed {
  set net [$block findNet $name]
  set net_class [expr {[dict exists $kind $name] ? [dict get $kind $name] : "signal"}]
  if {$net_class eq $class} {
    if {[$net getWire] eq "NULL"} {
      lappend mine $net
    }
    continue
  }
  lappend set_aside [list $net [take_guides $net]]
}
puts "eco: $class session, [llength $mine] nets of the class to route"
set report $report_base.$class
file delete -force $report
if {[llength $mine] > 0} {
  set mine_names {}
  foreach net $mine {
    dict set mine_names [$net getName] 1
  }
  set detached {}
  set windows {}
  set held {}
  if {$class eq "trunk"} {
    raise_trunk_guides
    set others {}
    foreach net $trunk {
      if {![dict exists $mine_names [$net getName]]} {
        lappend others $net
      }
    }
    set held [hold_wires $block $others]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [dict exists $kind [$net getName]] && \
        [dict get $kind [$net getName]] eq "trunk"} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        $wire detach
        lappend detached [list $net $wire]
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    set windows [obstruct_outside_windows $block {M2 M3 M4 M5} [trunk_pin_boxes $mine] \
      [expr {round(1.4 * $dbu)}] [expr {round(0.02 * $dbu)}]]
    set_routing_layers -signal M2-M7 -clock M2-M7
  } elseif {$class eq "leaf"} {
    lower_leaf_guides
    set held [hold_wires $block $trunk]
    set_routing_layers -signal M2-M5 -clock M2-M5
  } else {
    set held [hold_wires $block [concat $trunk $leaves]]
    set_routing_layers -signal M2-M7 -clock M2-M7
  }
  detailed_route -droute_end_iter 24 -verbose 1 -output_drc $report
  foreach obstruction $windows {
    odb::dbObstruction_destroy $obstruction
  }
  foreach item $detached {
    lassign $item net wire
    $wire attach $net
  }
  set changed [release_wires $block $held]
  check {$changed == 0} "the held clock nets keep their wires in the $class session ($changed changed)"
} else {
  close [open $report w]
}
foreach item $set_aside {
  put_guides {*}$item
}
if {$class ne "signal"} {
  if {$failures > 0} {
    exit 1
  }
  write_db $class_db.tmp
  file rename -force $class_db.tmp $class_db
  puts "eco: $class session written to 5_3_eco_class.odb"
  exit 0
}

# The three sessions' violations together. One against an obstruction is
# one against a held clock wire or, in the trunk session, against a window;
# each is counted.
set text ""
set violations 0
foreach session {trunk leaf signal} {
  if {![file exists $report_base.$session]} {
    error "eco_route: no report of the $session session"
  }
  set stream [open $report_base.$session]
  set content [read $stream]
  close $stream
  append text $content
  incr violations [regexp -all -line {^\s*violation type:} $content]
}
set stream [open $report_base w]
puts -nonewline $stream $text
close $stream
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
