set handoff_dir $::env(HANDOFF_DIR)
set lib_copy $::env(LIB_COPY)
set corner $::env(HANDOFF_CORNER)
suppress_msg 1212 1140

# The slew that the mode's driving cell gives every input, at one corner,
# for the model session, which leaves the driving cells out.
foreach file [lsort [glob $lib_copy/asap7sc7p5t_*_${corner}_nldm_*.lib*]] {
  read_liberty $file
}
foreach memory {fakeram7_128x64 fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_copy/$memory.lib
}
read_verilog $handoff_dir/mce.v
link_design mce
read_spef $handoff_dir/mce_$corner.spef
read_sdc $handoff_dir/mce_func.sdc

set stream [open $handoff_dir/port_slew_$corner.tsv w]
foreach port [all_inputs] {
  set slews {}
  foreach property {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {
    lappend slews [format %.3f [get_property $port $property]]
  }
  puts $stream [join [list [get_full_name $port] {*}$slews] "\t"]
}
close $stream
puts "handoff_port_slew: [llength [all_inputs]] inputs in port_slew_$corner.tsv"
