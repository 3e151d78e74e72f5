source [file dirname [info script]]/common.tcl

load_stage $flow_dir/5_2_route.odb

# fill
# Decaps go first, so that they take the larger gaps.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check {![catch {check_placement -verbose}]} "placement is legal after fill"
write_stage 6_final
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
if {$failures > 0} {
  exit 1
}
