source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/leaf_guides.tcl
source [file dirname [info script]]/clock_leaves.tcl
source [file dirname [info script]]/eco_common.tcl

# Clock repeaters on the repaired, routed database
# A clock tree pin whose slew at SS on the extracted wires is over target
# gets a repeater half way between its net's driver and itself; the
# loads within 10 um of that pin move to the repeater with it. In run close-c
# the clock pin of u_est.u_window.g_entry[1].field_q[0] read 67.8 ps at TT in
# sign-off (limit 60) and 71.7 ps at SS: it stands 81 um from its BUFx24
# driver, and the wire sets the slew. Half the wire has a quarter of its
# delay, so each half reads far under the target.
# 63 ps at SS: on the pin above, SS read 1.06 times TT, so 60 ps at TT is
# about 63.5 ps at SS.
# Trunk nets are treated alike, with a repeater of their driver's cell, since
# the tree's limit is 70 ps at every pin: in run mend-a the root net
# clknet_0_clk_regs ran 80 um on M5 to a split buffer 118 um from its
# driver, whose input read 116.6 ps at SS.
set target 63.0
set repeater_cell BUFx8_ASAP7_75t_L
set group_um 10.0

open_routed $::env(ECO_DB) $::env(ECO_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_route -start_incremental

# worst slew of a pin at the slow corner, in ps
proc pin_slew {pin} {
  set sta_pin [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    error "eco clock: no timing pin for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  set worst 0.0
  foreach vertex [$sta_pin vertices] {
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge [get_scenes slow] max 0 3]
      if {[string is double -strict $value]} {
        set worst [expr {max($worst, $value)}]
      }
    }
  }
  return $worst
}

proc pin_xy {pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    lassign [[$pin getInst] getLocation] x y
  }
  return [list $x $y]
}

set leaf_master [[ord::get_db] findMaster $repeater_cell]
set repeaters {}
set touched [dict create]
set count 0
foreach net [clock_nets] {
  set worst_pin NULL
  set worst 0.0
  set driver_pin NULL
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver_pin $pin
      continue
    }
    set slew [pin_slew $pin]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
  }
  if {$worst <= $target} {
    continue
  }
  lassign [pin_xy $driver_pin] driver_x driver_y
  lassign [pin_xy $worst_pin] far_x far_y
  set group {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    lassign [pin_xy $pin] x y
    if {abs($x - $far_x) + abs($y - $far_y) <= $group_um * $dbu} {
      lappend group $pin
    }
  }
  set master [[$driver_pin getInst] getMaster]
  if {[is_leaf_net $net] || ![string match BUF* [$master getName]]} {
    set master $leaf_master
  }
  set name clkbuf_repeat_$count
  set repeater [odb::dbInst_create $block $master $name]
  $repeater setLocation [expr {($driver_x + $far_x) / 2 - [$master getWidth] / 2}] \
    [expr {($driver_y + $far_y) / 2 - [$master getHeight] / 2}]
  $repeater setPlacementStatus PLACED
  set branch [odb::dbNet_create $block clknet_repeat_$count]
  $branch setSigType CLOCK
  foreach pin $group {
    $pin disconnect
    $pin connect $branch
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $branch
  puts [format "eco clock: %s (%.1f ps at SS, %.1f um from its driver) and %d more loads of %s behind %s" \
    [[$worst_pin getInst] getName] $worst \
    [expr {(abs($far_x - $driver_x) + abs($far_y - $driver_y)) / double($dbu)}] \
    [expr {[llength $group] - 1}] [$net getName] $name]
  lappend repeaters $repeater
  dict set touched [$net getName] 1
  dict set touched [$branch getName] 1
  incr count
}
if {$count == 0} {
  puts "eco: nothing to repair, no clock tree pin over $target ps at SS"
  exit 0
}

# Only the repeaters are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $repeaters $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# The nets of the cells beside each repeater are routed again too, as in the
# repair stage (0.2 um reach).
set reach [expr {round(0.2 * $dbu)}]
set neighbours 0
foreach repeater $repeaters {
  set box [box_list [$repeater getBBox]]
  foreach inst [$block getInsts] {
    if {$inst eq $repeater || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[boxes_touch [box_list [$inst getBBox]] $box $reach]} {
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] 1
        }
      }
      incr neighbours
    }
  }
}
puts "eco clock: nets of $neighbours cells beside the repeaters routed again"

set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco clock: wires of $rerouted nets removed, [dict size $touched] nets to route"
file delete -force $flow_dir/reports/congestion.rpt
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion.rpt
check {![file exists $flow_dir/reports/congestion.rpt]} "the incremental global route has no overflow"
raise_trunk_guides
lower_leaf_guides

set stream [open $flow_dir/5_3_eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $stream $name
}
close $stream
check {![catch {check_placement -verbose}]} "placement is legal after the repeaters"
if {$failures > 0} {
  exit 1
}
write_stage 5_3_eco_guided
