source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl

# Slacks of the repaired, routed database on its own extraction
# (5_3_eco.spef), at the corners the repair stage uses.
open_routed $flow_dir/5_3_eco.odb $flow_dir/5_3_eco.spef
report_misses "routed, extracted"
