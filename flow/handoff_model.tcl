set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode func
set derated $handoff_dir/derated

# The kit's SIMPLE libraries carry timing groups on output pins, and the
# early and late copies of a library share its name.
suppress_msg 1212 1140

# One corner a session: with several loaded, the fast view was seen to take
# the slow corner's clock-to-output. write_timing_model sets the SDC's
# derates aside, so they come from early and late copies of the libraries
# and of the parasitics instead (handoff_derate.py).
define_corners $corner
foreach side {early late} limit {-min -max} {
  foreach file [lsort [glob $derated/${corner}_$side/*.lib*]] {
    read_liberty -corner $corner $limit $file
  }
}
read_verilog $handoff_dir/mce.v
link_design mce
read_spef -corner $corner -min $derated/${corner}_early/mce_$corner.spef
read_spef -corner $corner -max $derated/${corner}_late/mce_$corner.spef

# constraints
# Driving cells are left out: write_timing_model counts the clock port's
# driver into every arc (about 25 ps), and the top drives the data ports
# itself. Each input gets the slew that the SDC's driver gives it instead
# (handoff_port_slew.tcl). Port delays are left out too, since the writer
# sets them aside, and deleting one with a reference pin is a known OpenSTA
# hazard.
set output_clocks {}
proc record_output_clock {args} {
  global output_clocks
  set clock [get_name [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]]
  foreach port [lindex $args end] {
    dict set output_clocks [get_full_name $port] $clock
  }
}
set left_out {set_driving_cell set_timing_derate set_input_delay set_output_delay}
foreach command $left_out {
  rename $command handoff_$command
  proc $command {args} {}
}
proc set_output_delay {args} { record_output_clock {*}$args }
read_sdc $handoff_dir/mce_$mode.sdc
foreach command $left_out {
  rename $command {}
  rename handoff_$command $command
}

set stream [open $handoff_dir/port_slew_$corner.tsv]
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] port min_rise min_fall max_rise max_fall
  set_input_transition -min -rise $min_rise [get_ports $port]
  set_input_transition -min -fall $min_fall [get_ports $port]
  set_input_transition -max -rise $max_rise [get_ports $port]
  set_input_transition -max -fall $max_fall [get_ports $port]
}
close $stream

# Nothing may be reported before the model is written: after
# report_clock_latency and report_checks in the same session, every
# clock-to-output arc came out about 8 ps long.
write_timing_model -library_name mce_$corner -cell_name mce $handoff_dir/mce_$corner.lib
puts "handoff_model: mce_$corner.lib written"
report_clock_latency

# early clock-to-output
# The writer gives each output one clock-to-output, the late arrival. The
# early copy of the model is moved by each output's early arrival less its
# late one, with zero uncertainty and zero output delay.
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}
set stream [open $handoff_dir/early_offset_$corner.tsv w]
dict for {port clock} $output_clocks {
  set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
}
dict for {port clock} $output_clocks {
  set period [get_property [get_clocks $clock] period]
  set offsets {}
  foreach edge {rise fall} {
    set late [get_property [get_ports $port] slack_max_$edge]
    set early [get_property [get_ports $port] slack_min_$edge]
    if {![string is double -strict $late] || abs($late) > 1e29} {
      break
    }
    lappend offsets [format %.3f [expr {$early - ($period - $late)}]]
  }
  if {[llength $offsets] == 2} {
    puts $stream [join [list $port {*}$offsets] "\t"]
  }
}
close $stream
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
