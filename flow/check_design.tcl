source [file dirname [info script]]/common.tcl

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/3_2_scan.odb"}]
load_stage $check_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# constraints
# Both modes are read, shift first, so that a query that matches nothing in
# either file stops the check. The functional mode is read last and judged.
read_mode_sdc shift
read_mode_sdc func

# Inputs without a delay are allowed only for the clocks, the asynchronous
# inputs and the scan enable held by case analysis. OpenSTA calls an endpoint
# that only an asynchronous input reaches unconstrained, although its
# set_max_delay bounds it, so such an endpoint passes when that bound is met.
set asynchronous {rst_n presetn field_start}
set allowed [concat {clk pclk scan_en} $asynchronous]
set unconstrained {}
set no_delay {}
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set message [lindex $error 0]
  set objects [lrange $error 1 end]
  if {[string match "*set_input_delay*" $message]} {
    foreach object $objects {
      if {$object ni $allowed} {
        lappend no_delay $object
      }
    }
  } elseif {[string match "*unconstrained endpoint*" $message]} {
    foreach object $objects {
      set path [lindex [find_timing_paths -to [get_pins $object] -path_delay max] 0]
      if {$path eq "" || ![$path is_path_delay] || [$path slack] > 1e20
          || [get_full_name [lindex [[$path path] pins] end]] ni $asynchronous} {
        lappend unconstrained $object
      }
    }
  } else {
    lappend unconstrained "$message [lrange $objects 0 4]"
  }
}
check {[llength $unconstrained] == 0} "functional mode has no unconstrained endpoint, unclocked register or loop ($unconstrained)"
check {[llength $no_delay] == 0} "every synchronous input has an input delay ([lrange $no_delay 0 9])"

# macros
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX MY R180}
      || [$inst getPlacementStatus] ni {FIRM LOCKED}
      || [$box xMin] % $grid || [$box yMin] % $grid
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal [$inst getName]
  }
  foreach other $macros {
    set second [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
        && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
check {[llength $macros] == 22 && [llength $illegal] == 0} "22 macros fixed inside the core, on grid, in R0, MX, MY or R180, without overlap ([lrange $illegal 0 4])"

# supplies
set open_supplies {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
check {[llength $open_supplies] == 0} "every supply pin is on a supply net of its kind ([llength $open_supplies]: [lrange $open_supplies 0 4])"

# Each macro's M4 supply bars must carry V4 cuts of both nets from the grid.
set reached {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      foreach inst $macros {
        set box [$inst getBBox]
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          dict incr reached "[$inst getName] $name"
        }
      }
    }
  }
}
set unreached {}
foreach inst $macros {
  foreach name {VDD VSS} {
    if {![dict exists $reached "[$inst getName] $name"]} {
      lappend unreached "[$inst getName] $name"
    }
  }
}
check {[llength $unreached] == 0} "the grid reaches the supply pins of every macro ([lrange $unreached 0 4])"

# Cells are not yet legal at this stage, so the grid itself is checked, and
# the cells' supply pins by their nets above.
foreach name {VDD VSS} {
  check {![catch {check_power_grid -net $name -floorplanning -error_file $flow_dir/reports/power_grid_$name.rpt}]} "$name passes check_power_grid"
}

if {$failures > 0} {
  puts "check_design: $failures checks failed"
  exit 1
}
set report [open $flow_dir/reports/ci_checks.txt w]
puts $report "check_design: all checks passed on $check_db"
close $report
puts "check_design: all checks passed"
