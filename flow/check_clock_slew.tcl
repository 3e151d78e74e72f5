source [file dirname [info script]]/common.tcl

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/6_final.odb"}]
set mode $::env(CHECK_MODE)
set spef_dir $::env(CHECK_SPEF_DIR)
set report_file $::env(CHECK_REPORT)
set corners {SS TT FF}
set limit 70.0

foreach corner $corners {
  if {![file readable $spef_dir/$corner.spef]} {
    error "check_clock_slew: no parasitics for $corner at $spef_dir/$corner.spef"
  }
}

read_lefs
define_corners {*}$corners
foreach corner $corners {
  foreach file [library_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $check_db

# The extractor writes | as the divider where flat names hold a slash, and
# says so in the header.
foreach corner $corners {
  set spef $spef_dir/$corner.spef
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]

# tree pins
# From each clock port through buffers, inverters and clock gates down to the
# clock pins of registers and SRAMs.
set tree {}
set clock_nets {}
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set tree $source port
    lappend pending [[$source term] net]
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $clock_nets [get_full_name $net]]} {
    continue
  }
  dict set clock_nets [get_full_name $net] $net
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell liberty_cell]
    if {$master eq "NULL" || $master eq ""} {
      error "check_clock_slew: [get_full_name $cell] ([get_property $cell ref_name]) on clock net [get_full_name $net] has no timing model"
    }
    set output {}
    if {[string match ICG* [get_name $master]]} {
      set kind gate
      set output [get_pins -of_objects $cell -filter "direction == output"]
    } elseif {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      set kind buffer
      set output [get_pins -of_objects $cell -filter "direction == output"]
    } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      set kind SRAM
    } else {
      set kind register
    }
    dict set tree $pin $kind
    foreach pin $output {
      dict set tree $pin $kind
      set net [get_nets -of_objects $pin]
      if {$net ne "" && $net ne "NULL"} {
        lappend pending $net
      }
    }
  }
}
set counts {}
dict for {pin kind} $tree {
  dict incr counts $kind
}
puts "clock tree in $check_db: [dict size $clock_nets] nets, [dict size $tree] pins ($counts)"

# Every tree net must carry extracted parasitics, or its slew would be that
# of a bare pin load.
set bare {}
foreach corner $corners {
  set scene [get_scenes $corner]
  dict for {name net} $clock_nets {
    if {[$net wire_capacitance $scene max] <= 0.0} {
      lappend bare "$corner $name"
    }
  }
}
check {[llength $bare] == 0} "every clock tree net has extracted parasitics at every corner ([llength $bare]: [lrange $bare 0 4])"

set report [open $report_file w]
foreach corner $corners {
  set scene [get_scenes $corner]
  set worst 0.0
  set worst_pin ""
  set untimed {}
  set over {}
  dict for {pin kind} $tree {
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set value [$vertex slew_scenes_string $edge $scene max 0 3]
        if {![string is double -strict $value]} {
          error "check_clock_slew: no slew at [get_full_name $pin] ($value)"
        }
        set slew [expr {max($slew, $value)}]
      }
    }
    if {$slew <= 0.0} {
      lappend untimed [get_full_name $pin]
    }
    if {$slew > $limit} {
      lappend over [list $slew [get_full_name $pin] $kind]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin "[get_full_name $pin] ($kind)"
    }
  }
  puts [format "clock slew %s %s: worst %.1f ps at %s, %d of %d pins over %.0f ps" \
    $corner $mode $worst $worst_pin [llength $over] [dict size $tree] $limit]
  foreach item [lsort -real -decreasing -index 0 $over] {
    puts $report [format "%s %s %.1f ps %s (%s)" $corner $mode {*}$item]
  }
  check {[llength $untimed] == 0} "every clock tree pin has a slew at $corner in $mode ([lrange $untimed 0 4])"
  check {[llength $over] == 0} [format "clock slew at %s in %s is at most %.0f ps (%.1f ps at %s)" $corner $mode $limit $worst $worst_pin]
}

close $report
if {[file size $report_file] > 0} {
  puts "pins over the limit: $report_file"
}

if {$failures > 0} {
  puts "check_clock_slew: $failures checks failed"
  exit 1
}
puts "check_clock_slew: all checks passed"
