set handoff_dir $::env(HANDOFF_DIR)
set lib_copy $::env(LIB_COPY)
set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)
set check_dir $handoff_dir/model_check
file mkdir $check_dir

# Each port gets a zero delay against its own clock, so that a slack reads
# directly as the port's setup or hold time, or its clock-to-output time.
proc measure {path clocks port_clocks} {
  set stream [open $path w]
  foreach {clock setting} $clocks {
    puts $stream [join [list clock $clock {*}$setting] "\t"]
  }
  foreach {port clock} $port_clocks {
    set object [get_ports $port]
    set period [lindex [dict get $clocks $clock] 0]
    set late [get_property $object slack_max]
    set early [get_property $object slack_min]
    set late [expr {[string is double -strict $late] && $late < 1e29 ? [format %.2f [expr {$period - $late}]] : "none"}]
    set early [expr {[string is double -strict $early] && $early < 1e29 ? [format %.2f $early] : "none"}]
    if {[get_property $object direction] eq "input"} {
      # An input that reaches no timing check reads as zero slack, not as
      # unconstrained: an unread port of the block, or a port of the top
      # whose pin the model lacks.
      if {[llength [get_fanout -from $object -endpoints_only -flat]] == 0} {
        set late none
        set early none
      }
      set hold [expr {$early eq "none" ? "none" : [format %.2f [expr {-$early}]]}]
      puts $stream [join [list input $port $clock $late $hold] "\t"]
    } else {
      puts $stream [join [list output $port $clock $late $early] "\t"]
    }
  }
  close $stream
}

proc zero_port_delays {port_clocks} {
  foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
  }
  foreach {port clock} $port_clocks {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
    } else {
      set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
    }
  }
}

if {$view eq "flat"} {
  # routed block with its extracted parasitics
  # The kit's SIMPLE libraries carry timing groups on output pins, and the
  # typical-only SRAM views are read once.
  suppress_msg 1212 1140
  foreach file [lsort [glob $lib_copy/asap7sc7p5t_*_${corner}_nldm_*.lib*]] {
    read_liberty $file
  }
  foreach memory {fakeram7_128x64 fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
    read_liberty $lib_copy/$memory.lib
  }
  read_verilog $handoff_dir/mce.v
  link_design mce
  read_spef $handoff_dir/mce_$corner.spef

  # The mode's constraints as handed off, derates and drivers included; only
  # the port delays are recorded for their clock and replaced.
  set port_clocks {}
  proc record_port_delay {args} {
    global port_clocks
    set clock [get_name [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]]
    foreach port [lindex $args end] {
      dict set port_clocks [get_full_name $port] $clock
    }
  }
  rename set_input_delay handoff_set_input_delay
  rename set_output_delay handoff_set_output_delay
  proc set_input_delay {args} { record_port_delay {*}$args }
  proc set_output_delay {args} { record_port_delay {*}$args }
  read_sdc $handoff_dir/mce_func.sdc
  rename set_input_delay {}
  rename set_output_delay {}
  rename handoff_set_input_delay set_input_delay
  rename handoff_set_output_delay set_output_delay

  set clocks {}
  foreach clock [all_clocks] {
    dict set clocks [get_name $clock] [list [get_property $clock period] \
      [get_full_name [lindex [get_property $clock sources] 0]]]
  }
  zero_port_delays $port_clocks
  measure $check_dir/flat_$corner.tsv $clocks $port_clocks
  puts "handoff_model_check: flat timing of [dict size $port_clocks] ports in $check_dir/flat_$corner.tsv"
  exit 0
}

# the block as one instance of its abstract and models in a top
set model [expr {[info exists ::env(HANDOFF_MODEL)] ? $::env(HANDOFF_MODEL) : "$handoff_dir/mce_$corner.lib"}]
set early_model [file rootname $model]_early.lib
set result [expr {[info exists ::env(HANDOFF_RESULT)] ? $::env(HANDOFF_RESULT) : "$check_dir/model_$corner.tsv"}]
set platform $::env(FLOW_HOME)/platforms/asap7

set stream [open $handoff_dir/mce.v]
set declarations {}
set names {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $stream
set stream [open $check_dir/handoff_top.v w]
puts $stream "module handoff_top ([join $names {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  mce u_mce ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
puts $stream "endmodule"
close $stream

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $handoff_dir/mce.lef
read_liberty [lindex [glob $lib_copy/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*.lib*] 0]
read_liberty -max $model
read_liberty -min $early_model
read_verilog $check_dir/handoff_top.v
link_design handoff_top

# The flat session's clocks and port clocks, with the SDC's driver and load
# at the top's ports. The model carries the derates, so none is set here.
set clocks {}
set port_clocks {}
set stream [open $check_dir/flat_$corner.tsv]
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "clock"} {
    dict set clocks [lindex $fields 1] [lrange $fields 2 3]
  } else {
    dict set port_clocks [lindex $fields 1] [lindex $fields 2]
  }
}
close $stream
foreach {clock setting} $clocks {
  lassign $setting period source
  create_clock -name $clock -period $period [get_ports $source]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
zero_port_delays $port_clocks
measure $result $clocks $port_clocks
puts "handoff_model_check: model timing of [dict size $port_clocks] ports in $result"
