source [file dirname [info script]]/common.tcl

# Signal route (stage 5_2_route), after the clock nets (flow/route_clock.tcl)
# The database is the clock route's, with the signal nets' guides copied
# back from the global route (flow/copy_guides.tcl). The clock nets keep
# their wires and lose their guides: the router routes a net that has guides
# again over its old wires (run eco-b), and moves no wire of a net that has
# wires and no guides. Their guides are put back after the route, since the
# repair stage's incremental global route reads the routes of every net.
load_stage $flow_dir/5_2_clock_guided.odb
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc box_of {guide} {
  set box [$guide getBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set kept 0
set to_route 0
set kept_guides [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set saved {}
    foreach guide [$net getGuides] {
      lappend saved [list [$guide getLayer] [$guide getViaLayer] [box_of $guide] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    dict set kept_guides [$net getName] $saved
    incr kept
  } elseif {[llength [$net getGuides]] > 0} {
    incr to_route
  }
}
puts "route_detail: wires of $kept clock nets kept, $to_route nets to route"
check {$kept > 0 && $to_route > 0} "the clock nets keep their wires and the signal nets have guides"
if {$failures > 0} {
  exit 1
}

set_routing_layers -signal M2-M7
file delete -force $flow_dir/reports/5_2_route_drc.rpt
detailed_route \
  -droute_end_iter 64 -verbose 1 \
  -output_drc $flow_dir/reports/5_2_route_drc.rpt \
  -output_maze $flow_dir/logs/5_2_maze.log

set restored 0
dict for {name saved} $kept_guides {
  set net [$block findNet $name]
  foreach item $saved {
    lassign $item layer via box congested jumper to_term
    set rect [odb::new_Rect {*}$box]
    set guide [odb::dbGuide_create $net $layer $via $rect $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
    incr restored
  }
}
puts "route_detail: $restored guides of the clock nets put back"

# ASAP7's technology LEF has no antenna rules, so this is a formality here.
check_antennas -report_file $flow_dir/reports/5_2_antennas.rpt
write_stage 5_2_route
