source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl

# Repair stage, routing session
# Reads the repaired database with its guides (flow/eco.tcl) and routes the
# nets that lost their wires there, the nets of the cells named in
# 5_3_eco_extra.txt and the nets named in 5_3_eco_extra_nets.txt.
# flow/eco_route.py names a cell when the router stopped with DRT-1231 on one
# of its pins, and a net when the router ended with a violation against that
# net while the net kept its wires: those nets are routed again on the guides
# of the first route.
load_stage $flow_dir/5_3_eco_guided.odb
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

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

set routed [dict create]
foreach name [read_names $flow_dir/5_3_eco_nets.txt] {
  dict set routed $name 1
}
check {[dict size $routed] > 0} "the repair stage names the nets it changed ([dict size $routed])"

set extra 0
foreach name [read_names $flow_dir/5_3_eco_extra.txt] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_route: no cell $name"
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $routed [$net getName]]} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      error "eco_route: net [$net getName] of $name has no guides to route on"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set routed [$net getName] 1
    incr extra
  }
}
# nets named by the router's report of an earlier session: a violation
# against a net that kept its wires, which the router does not move
set named 0
foreach name [read_names $flow_dir/5_3_eco_extra_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name"
  }
  if {[dict exists $routed $name]} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    error "eco_route: net $name has no guides to route on"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set routed $name 1
  incr named
}
puts "eco: [dict size $routed] nets to route, $extra of them beside pins without access, $named named by an earlier session's violations"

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
file delete -force $flow_dir/reports/5_3_eco_drc.rpt
detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $flow_dir/reports/5_3_eco_drc.rpt
set violations -1
if {[file exists $flow_dir/reports/5_3_eco_drc.rpt]} {
  set stream [open $flow_dir/reports/5_3_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
check {$violations == 0} "the router ends with no violations ($violations)"
check {![catch {check_placement -verbose}]} "placement is legal after the repair"
if {$failures > 0} {
  exit 1
}
write_stage 5_3_eco

# The database is written, so the extractor may rewrite the wires now.
extract_routed
report_misses "after repair"
