# Steps of an edit on a routed database, after the edit itself
# (flow/eco_timing.tcl): the unchanged cells are locked while the new and
# changed ones are legalized, the nets whose pins changed and the nets of the
# cells beside them lose their wires, and the incremental global route gives
# them new guides. These are the steps of flow/eco.tcl, as procedures; that
# stage keeps its own copy so that its results stay valid.

# every cell's master, place and nets
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc cell_nets {inst} {
  set nets {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc cell_masters {block} {
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

proc cell_snapshot {block} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [cell_state $inst] [cell_nets $inst]]
  }
  return $before
}

# Unchanged cells are locked while the new and changed ones are legalized.
proc legalize_changed {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}

# Nets whose pins were added, removed, resized or moved, and the boxes of the
# new and changed cells; returns {touched boxes}, touched a dict of net names.
proc changed_nets {block before} {
  set touched [dict create]
  set new_cells 0
  set changed_cells 0
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr new_cells
      lappend boxes [box_list [$inst getBBox]]
    } elseif {[lindex [dict get $before $name] 0] ne [cell_state $inst]} {
      incr changed_cells
      lappend boxes [box_list [$inst getBBox]]
    } elseif {[lindex [dict get $before $name] 1] eq [cell_nets $inst]} {
      dict unset before $name
      continue
    }
    foreach net [cell_nets $inst] {
      dict set touched $net 1
    }
    if {[dict exists $before $name]} {
      foreach net [lindex [dict get $before $name] 1] {
        dict set touched $net 1
      }
      dict unset before $name
    }
  }
  dict for {name state} $before {
    foreach net [lindex $state 1] {
      dict set touched $net 1
    }
  }
  puts "eco: $new_cells cells added, $changed_cells resized or moved, [dict size $before] removed"
  return [list $touched $boxes]
}

# The nets of the cells within reach (um) of a changed box are added: a new
# or moved cell changes the pin access of the cells that abut it.
proc add_neighbour_nets {block touched boxes reach_um} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set bin [expr {round(10.0 * $dbu)}]
  # cells are binned by their lower left corner, so the search reaches one
  # cell width further left and down
  set search [expr {$reach + round(5.0 * $dbu)}]
  set bins {}
  foreach box $boxes {
    lassign $box xmin ymin xmax ymax
    for {set bx [expr {($xmin - $search) / $bin}]} {$bx <= ($xmax + $reach) / $bin} {incr bx} {
      for {set by [expr {($ymin - $search) / $bin}]} {$by <= ($ymax + $reach) / $bin} {incr by} {
        dict lappend bins "$bx $by" $box
      }
    }
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [box_list [$inst getBBox]]
    lassign $box xmin ymin
    set key "[expr {$xmin / $bin}] [expr {$ymin / $bin}]"
    if {![dict exists $bins $key]} {
      continue
    }
    foreach changed [dict get $bins $key] {
      if {[boxes_touch $box $changed $reach]} {
        foreach net [cell_nets $inst] {
          dict set touched $net 1
        }
        incr neighbours
        break
      }
    }
  }
  puts "eco: nets of $neighbours cells beside the changed ones routed again"
  return $touched
}

# The touched nets lose their wires and get new guides; the list of them and
# the database with the guides are what the routing sessions
# (flow/eco_route.tcl) read from the stage's folder.
proc finish_edit {block touched} {
  global flow_dir
  set rerouted 0
  dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: wires of $rerouted nets removed, [dict size $touched] nets to route"
  set report $flow_dir/reports/congestion.rpt
  file delete -force $report
  global_route -end_incremental -congestion_report_file $report
  check {![file exists $report]} "the incremental global route has no overflow"
  raise_trunk_guides
  lower_leaf_guides
  set stream [open $flow_dir/5_3_eco_nets.txt w]
  foreach name [lsort [dict keys $touched]] {
    puts $stream $name
  }
  close $stream
  check {![catch {check_placement -verbose}]} "placement is legal after the edit"
}
