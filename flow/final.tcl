source [file dirname [info script]]/common.tcl

# The repair stage's database is filled; FINAL_FROM=5_2_route fills the
# detailed route instead.
load_stage $flow_dir/[expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "5_3_eco"}].odb

# fill
# Decaps go first, so that they take the larger gaps. The placer fills each
# gap with cells of its neighbours' threshold voltage, so both flavours are
# listed (DPL-0050 without the SLVT set).
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check {![catch {check_placement -verbose}]} "placement is legal after fill"
write_stage 6_final
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
if {$failures > 0} {
  exit 1
}
