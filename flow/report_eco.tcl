source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl

# Slacks of the repaired, routed database on its own extraction
# (5_3_eco.spef, flow/extract.tcl), at the corners the repair stage uses.
load_stage $flow_dir/5_3_eco.odb
set ::clock_tree_built 1
read_mode_sdc func
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_3_eco.spef
}
report_misses "routed, extracted"
