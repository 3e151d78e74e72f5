source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/leaf_guides.tcl
source [file dirname [info script]]/clock_routing.tcl

# Signal and leaf route (stages 5_2_signal and 5_2_leaf_1 to 5_2_leaf_3),
# after the trunk (flow/route_clock.tcl)
# DETAIL_PASS=signal: the trunk's wires are held (hold_wires) while every
# other net routes on the global route's guides, leaf guides moved down to
# M4-M5 (lower_leaf_guides). The router takes guides as a preference and
# leaves some leaf nets on M6-M7 (72 in release 1.0.1).
# DETAIL_PASS=leaf_N: each leaf net above M5 is routed again in a session of
# its own class, bounded to M2-M5 by the router's layer range, with the trunk
# held and every other net keeping its wires and losing its guides, so that
# the router routes only the leaves (it may still move a neighbour's wire to
# clear a violation, within the same range). Each pass is a session of its
# own (see flow/route_clock.tcl). A pass with no leaf above M5 passes its
# input through.
# Every pass ends with the trunk's wires attached again, unchanged, and every
# net with guides, since the repair stage's incremental global route reads
# the routes of the whole block.
set pass $::env(DETAIL_PASS)
if {$pass eq "signal"} {
  set input $flow_dir/5_2_clock.odb
} elseif {[regexp {^leaf_([1-9])$} $pass -> number]} {
  set input [expr {$number == 1 ? "$flow_dir/5_2_signal.odb" : "$flow_dir/5_2_leaf_[expr {$number - 1}].odb"}]
} else {
  error "route_windows: unknown pass $pass"
}
load_stage $input
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set trunk [leaf_guide_nets $block trunk]
set leaves [leaf_guide_nets $block leaf]
set trunk_names {}
foreach net $trunk {
  dict set trunk_names [$net getName] 1
}

if {$pass eq "signal"} {
  set held [hold_wires $block $trunk]
  check {[llength [lindex $held 0]] == [llength $trunk]} \
    "every trunk net is routed and held ([llength [lindex $held 0]] of [llength $trunk])"
  set copied [copy_missing_guides $block $flow_dir/5_1_grt.odb $trunk_names]
  lower_leaf_guides
  puts "route_windows: guides of $copied nets copied from the global route"
  set_routing_layers -signal M2-M7
} else {
  set off [leaves_above_m5 $leaves]
  if {[llength $off] == 0} {
    puts "route_windows: $pass, no leaf net above M5: the database passes through"
    write_stage 5_2_$pass
    exit 0
  }
  set names {}
  foreach net $off {
    dict set names [$net getName] 1
  }
  # nets of the cells named by flow/route_pass.py after a DRT-1231
  set extra_nets {}
  set extra_file $flow_dir/5_2_${pass}_extra.txt
  if {[file exists $extra_file]} {
    set stream [open $extra_file]
    foreach name [split [string trim [read $stream]] "\n"] {
      if {$name eq ""} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "route_windows: no cell $name ($extra_file)"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]] ||
          [dict exists $names [$net getName]]} {
          continue
        }
        dict set names [$net getName] 1
        lappend extra_nets $net
      }
    }
    close $stream
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $trunk_names [$net getName]]} {
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  set held [hold_wires $block $trunk]
  foreach net [concat $off $extra_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  copy_missing_guides $block $flow_dir/5_1_grt.odb {} $names
  lower_leaf_guides
  if {[llength $extra_nets] > 0} {
    lower_leaf_guides $extra_nets
  }
  puts "route_windows: $pass, [llength $off] leaf nets above M5 routed again within M2-M5, with\
    [llength $extra_nets] nets of cells whose pins stopped an earlier try"
  set_routing_layers -signal M2-M5 -clock M2-M5
}
if {$failures > 0} {
  exit 1
}

set report $flow_dir/reports/5_2_${pass}_drc.rpt
file delete -force $report
detailed_route \
  -droute_end_iter 64 -verbose 1 \
  -output_drc $report \
  -output_maze $flow_dir/logs/5_2_${pass}_maze.log
# A violation against an obstruction here is one against a trunk wire.
set counts [violations_by_source $report]
set changed [release_wires $block $held]
set restored [copy_missing_guides $block $flow_dir/5_1_grt.odb]
lower_leaf_guides
set off [leaves_above_m5 $leaves]
puts "route_windows: $pass: [dict get $counts nets] violations between nets, [dict get $counts obstruction]\
  against the held trunk, [llength $off] leaf nets above M5, guides of $restored nets copied back"
set left [expr {[dict get $counts nets] + [dict get $counts obstruction]}]
check {$left == 0} "the pass ends with no violations ($left)"
check {$changed == 0} "every trunk net keeps the wires of the trunk route ($changed changed)"
if {$failures > 0} {
  exit 1
}
# Leaf nets still above M5 after the last pass are left to the project's
# layer check (make check-routing-layers).

# ASAP7's technology LEF has no antenna rules, so this is a formality here.
check_antennas -report_file $flow_dir/reports/5_2_${pass}_antennas.rpt
write_stage 5_2_$pass
