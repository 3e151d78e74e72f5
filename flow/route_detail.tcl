source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl

# Signal route (stage 5_2_route), after the clock nets (flow/route_clock.tcl)
# The database is the clock route's, with the signal nets' guides copied
# back from the global route (flow/copy_guides.tcl). The router routes again
# a net that keeps its wires, with or without guides (on a small block every
# clock net routed first was changed, some onto other layers), so the clock
# wires are held out of its reach: each clock net's wire is detached from its
# net and its shapes, vias layer by layer, stand as obstructions while the
# signal nets route. A trunk net with the tree's non-default rule gets its
# wires' obstructions on M6-M7 grown by the rule's extra spacing. After the
# route the obstructions go, each wire is attached to its net again unchanged
# (the session checks that), and the clock nets get their guides back, since
# the repair stage's incremental global route reads the routes of every net.
load_stage $flow_dir/5_2_clock_guided.odb
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the shapes of a wire as {layer xmin ymin xmax ymax}, vias layer by layer
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        set x [$point getX]
        set y [$point getY]
        foreach box [$via getBoxes] {
          lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend shapes [list [$shape getTechLayer] {*}[box_of $shape]]
      }
    }
  }
  return $shapes
}

# extra spacing of a net's non-default rule on a layer, beyond the layer's own
proc ndr_extra {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$layer getName] ni {M6 M7}} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

set held {}
set obstructions {}
set grown 0
set to_route 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getGuides]] > 0} {
      incr to_route
    }
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [box_of [$guide getBox]] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
  set shapes [wire_shapes $wire]
  foreach shape $shapes {
    lassign $shape layer xmin ymin xmax ymax
    set extra [ndr_extra $net $layer]
    if {$extra > 0} {
      incr grown
    }
    lappend obstructions [odb::dbObstruction_create $block $layer [expr {$xmin - $extra}] [expr {$ymin - $extra}] \
      [expr {$xmax + $extra}] [expr {$ymax + $extra}]]
  }
  $wire detach
  lappend held [list [$net getName] $wire $guides $shapes]
}
puts "route_detail: [llength $held] clock nets held as [llength $obstructions] obstructions ($grown grown for their rule), $to_route nets to route"
check {[llength $held] > 0 && $to_route > 0} "the clock nets are held and the signal nets have guides"
if {$failures > 0} {
  exit 1
}

set_routing_layers -signal M2-M7
file delete -force $flow_dir/reports/5_2_route_drc.rpt
detailed_route \
  -droute_end_iter 64 -verbose 1 \
  -output_drc $flow_dir/reports/5_2_route_drc.rpt \
  -output_maze $flow_dir/logs/5_2_maze.log

puts "route_detail: [router_violations $flow_dir/reports/5_2_route_drc.rpt] violations left by the router"
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set changed 0
set restored 0
foreach item $held {
  lassign $item name wire guides shapes
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    error "route_detail: the router gave the held clock net $name wires"
  }
  $wire attach $net
  if {[wire_shapes $wire] ne $shapes} {
    incr changed
  }
  foreach item $guides {
    lassign $item layer via box congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect {*}$box] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
    incr restored
  }
}
puts "route_detail: clock wires attached again, $restored guides put back"
check {$changed == 0} "every clock net has its wires of the clock route ($changed changed)"
if {$failures > 0} {
  exit 1
}

# ASAP7's technology LEF has no antenna rules, so this is a formality here.
check_antennas -report_file $flow_dir/reports/5_2_antennas.rpt
write_stage 5_2_route
