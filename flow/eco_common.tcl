# Shared by the repair stages' sessions and their report (flow/eco.tcl,
# flow/eco_clock.tcl, flow/eco_route.tcl, flow/eco_timing.tcl,
# flow/report_eco.tcl)
source [file dirname [info script]]/clock_routing.tcl

# A routed database and its extraction, set up for an edit. The
# parasitics come from a session of their own (flow/extract.tcl): the
# extractor re-encodes the wires that it reads, and after runs eco-b and
# eco-c extracted in the editing session, the router found 1.29 million
# violations in one batch of its first pass.
proc open_routed {database spef} {
  load_stage $database
  set ::clock_tree_built 1
  read_mode_sdc func
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  set_dont_use_cells
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_global_routing_layer_adjustment M2-M5 0.25
  set_global_routing_layer_adjustment M6-M7 0.0
  set_macro_extension 2
  # estimates for the nets that an edit makes
  set_wire_rc -signal -layer M3
  set_wire_rc -clock -layer M5
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc worst_path {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "eco: no $delay path at $corner"
  }
  return $path
}

proc report_misses {label} {
  puts "eco: $label"
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
  foreach {delay corner} {max slow min fast min slow} {
    set path [worst_path $delay $corner]
    puts [format "eco: %s %s worst slack %.1f ps at %s" $label "$delay/$corner" \
      [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
  }
}


# The router's violations left in its report (-output_drc); -1 without one.
proc router_violations {report} {
  if {![file exists $report]} {
    return -1
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# The routing sessions' lists of nets (flow/eco_route.tcl,
# flow/eco_route_classes.tcl; flow/eco_route.py writes them)

# the non-empty lines of a file, trimmed; none if the file is missing
proc read_names {file} {
  set names {}
  if {[file exists $file]} {
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
      set line [string trim $line]
      if {$line ne ""} {
        lappend names $line
      }
    }
    close $stream
  }
  return $names
}

# Names of the signal nets that lines of 5_3_eco_extra.txt or
# 5_3_eco_again.txt stand for: "net NAME", "cell NAME" (the nets of the
# cell's pins) or "near PIN GROW" (the pin's own net and every net with a
# wire shape, on any layer, within GROW um of the pin's box). Names keep the
# router's escapes, so a line is split as a string.
proc listed_nets {block lines file} {
  set names {}
  set regions {}
  set units [$block getDefUnits]
  foreach line $lines {
    set gap [string first " " $line]
    set kind [string range $line 0 [expr {$gap - 1}]]
    set rest [string trim [string range $line [expr {$gap + 1}] end]]
    if {$gap < 0} {
      error "eco_route: unparsed line in $file: $line"
    } elseif {$kind eq "net"} {
      lappend names $rest
    } elseif {$kind eq "cell" || $kind eq "near"} {
      if {$kind eq "near"} {
        set space [string last " " $rest]
        set grow [string range $rest [expr {$space + 1}] end]
        set pin_name [string range $rest 0 [expr {$space - 1}]]
        set slash [string last "/" $pin_name]
        if {$space < 0 || $slash < 0 || ![string is double -strict $grow] || $grow <= 0} {
          error "eco_route: unparsed line in $file: $line"
        }
        set name [string range $pin_name 0 [expr {$slash - 1}]]
      } else {
        set name $rest
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco_route: no cell $name ($file)"
      }
      if {$kind eq "cell"} {
        set pins [$inst getITerms]
      } else {
        set pin [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        if {$pin eq "NULL"} {
          error "eco_route: no pin $pin_name ($file)"
        }
        set pins [list $pin]
        set margin [expr {round($grow * $units)}]
        set box [$pin getBBox]
        lappend regions [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
      foreach pin $pins {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend names [$net getName]
        }
      }
    } else {
      error "eco_route: unparsed line in $file: $line"
    }
  }
  if {[llength $regions] > 0} {
    set near 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      set hit 0
      foreach shape [wire_shapes $wire] {
        lassign $shape layer x0 y0 x1 y1
        foreach region $regions {
          lassign $region a b c d
          if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} {
            set hit 1
            break
          }
        }
        if {$hit} {
          break
        }
      }
      if {$hit} {
        lappend names [$net getName]
        incr near
      }
    }
    puts "eco: $near nets with a wire near the [llength $regions] pin(s) without access named in $file"
  }
  return [lsort -unique $names]
}

# The nets that a routing session routes, as a dict of names. The first
# session: the nets that the repair changed (5_3_eco_nets.txt) and those of
# 5_3_eco_extra.txt, which lose their wires. A later session (continuing):
# those of 5_3_eco_again.txt, which lose their wires and take their guides
# from the repaired database (5_3_eco_guided.odb). Sets ::eco_extra and
# ::eco_named to the counts of listed nets.
proc eco_nets_to_route {block flow_dir continuing} {
  set routed [dict create]
  set ::eco_extra 0
  set ::eco_named 0
  if {$continuing} {
    set guided [odb::dbDatabase_create]
    odb::read_db $guided $flow_dir/5_3_eco_guided.odb
    set guided_block [[$guided getChip] getBlock]
    set tech [ord::get_db_tech]
    set file $flow_dir/5_3_eco_again.txt
    foreach name [listed_nets $block [read_names $file] $file] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco_route: no net $name"
      }
      if {[$net getSigType] in {POWER GROUND} || [dict exists $routed $name]} {
        continue
      }
      set source [$guided_block findNet $name]
      if {$source eq "NULL" || [llength [$source getGuides]] == 0} {
        error "eco_route: net $name has no guides in the repaired database"
      }
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      foreach guide [$source getGuides] {
        set via [$guide getViaLayer]
        if {$via ne "NULL"} {
          set via [$tech findLayer [$via getName]]
        }
        odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via \
          [$guide getBox] [$guide isCongested]
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set routed $name 1
      incr ::eco_named
    }
    odb::dbDatabase_destroy $guided
    check {[dict size $routed] > 0} "the session names nets to route again ([dict size $routed])"
  } else {
    foreach name [read_names $flow_dir/5_3_eco_nets.txt] {
      if {[$block findNet $name] eq "NULL"} {
        error "eco_route: no net $name (5_3_eco_nets.txt)"
      }
      dict set routed $name 1
    }
    check {[dict size $routed] > 0} "the repair stage names the nets it changed ([dict size $routed])"
    set file $flow_dir/5_3_eco_extra.txt
    foreach name [listed_nets $block [read_names $file] $file] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco_route: no net $name"
      }
      if {[$net getSigType] in {POWER GROUND} || [dict exists $routed $name]} {
        continue
      }
      if {[llength [$net getGuides]] == 0} {
        error "eco_route: net $name has no guides to route on"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set routed $name 1
      incr ::eco_extra
    }
  }
  return $routed
}
