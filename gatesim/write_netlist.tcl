source [file dirname [info script]]/../flow/common.tcl

load_stage $::env(GATESIM_DB)
if {[info exists ::env(GATESIM_BREAK)]} {
  source $::env(GATESIM_BREAK)
}
write_verilog $::env(GATESIM_NETLIST)
