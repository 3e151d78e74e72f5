source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/handoff_fingerprint.tcl

set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
read_lefs
read_libraries
read_db $flow_dir/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $handoff_dir/mce_SS.spef
}

# The reference pins of the port budgets are chosen here once, nearest the
# mean arrival at both corners, and written out by name.
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $handoff_dir/mce_$mode.sdc.tmp

# write_sdc states no units, so the libraries' ps and fF are declared, and a
# reader whose libraries differ is warned.
set stream [open $handoff_dir/mce_$mode.sdc.tmp]
set text [read $stream]
close $stream
if {![regsub -line {^current_design mce$} $text "&\nset_units -time ps -capacitance fF" text]} {
  error "handoff_sdc: no current_design line in the written constraints"
}
set stream [open $handoff_dir/mce_$mode.sdc w]
puts -nonewline $stream $text
close $stream
file delete $handoff_dir/mce_$mode.sdc.tmp

file mkdir $handoff_dir/sdc_check
write_fingerprint $handoff_dir/sdc_check/${mode}_original.txt
