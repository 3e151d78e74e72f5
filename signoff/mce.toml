include = "signoff/mce.limits.toml"
design = "design.json"

[vars]
run = "lanes3"
stage = "6_final"

# kit macros, simulated by the project's behavioural models and timed at
# every corner by the flow's graded copy of their typical Liberty, which
# replaces the kit's own file (the corners below list no macro Liberty, so
# each macro cell is defined once)
[[macro]]
name = "fakeram7_128x64"
lib = "build/lib/asap7/fakeram7_128x64.lib"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lib = "build/lib/asap7/fakeram7_256x32.lib"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
lib = "build/lib/asap7/fakeram_256x64.lib"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
lib = "build/lib/asap7/fakeram_256x128.lib"
model = ["sim/fakeram_256x128.sv"]

# modes, one constraint file each
[[mode]]
name = "func"
sdc = ["constraints/mce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mce_shift.sdc"]

# corners from the graded library copies that the flow writes at every build
[[corner]]
name = "SS"
lib = ["build/lib/asap7/asap7sc7p5t_*_LVT_SS_*.lib*", "build/lib/asap7/asap7sc7p5t_*_SLVT_SS_*.lib*"]

[[corner]]
name = "TT"
lib = ["build/lib/asap7/asap7sc7p5t_*_LVT_TT_*.lib*", "build/lib/asap7/asap7sc7p5t_*_SLVT_TT_*.lib*"]

[[corner]]
name = "FF"
lib = ["build/lib/asap7/asap7sc7p5t_*_LVT_FF_*.lib*", "build/lib/asap7/asap7sc7p5t_*_SLVT_FF_*.lib*"]

# scan flops, their enable and the chain ports come from the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# The low three bits of both final-row registers load 1 on every write (the
# first final row and each next one end a group of eight rows). The flops have
# no reset, so synthesis ties the bits high, and the RTL differs only before
# the first load, when their value is undefined.
[[retimed]]
registers = ["u_est.u_seq.beat_final[0]", "u_est.u_seq.beat_final[1]", "u_est.u_seq.beat_final[2]", "u_est.u_seq.fill_final[0]", "u_est.u_seq.fill_final[1]", "u_est.u_seq.fill_final[2]"]
reason = "synthesis ties the low three bits of beat_final and fill_final, which load 1 on every write and have no reset"

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst.stage1", "u_core_rst.rst_n_out"]
modes = ["func"]
reason = "the core reset pin clears both flops of mce_reset_sync, whose output releases two clk edges after the pin rises"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_rst.stage1", "u_apb_rst.rst_n_out"]
modes = ["func"]
reason = "the APB reset pin clears both flops of mce_reset_sync, whose output releases two pclk edges after the pin rises"

[[crossing]]
scheme = "synchroniser"
from = ["field_start"]
to = ["u_sched.u_field_start_sync.stage1"]
reason = "the panel timing controller drives the field strobe, which mce_sync takes into clk before the scheduler detects its rising edge"

# single bits through mce_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst.rst_n_out", "u_apb_rst.rst_n_out"]
to = ["u_cdc.u_core_running_sync.stage1", "u_cdc.u_apb_running_sync.stage1"]
reason = "each synchronized reset is passed as a level into the other domain, where it clears that side of every handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.command_request", "u_cdc.command_ack"]
reason = "the command request crosses into clk and its acknowledge back into pclk as a four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.g_event[*].request", "u_cdc.g_event[*].ack"]
reason = "each of the five event handshakes (estimation done, field done, overrun, AXI error, field number) sends its request into pclk and its acknowledge back into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.g_word[1].g_stored.stored[0]"]
to = ["u_cdc.u_warp_enable_sync.stage1"]
reason = "CTRL.WARP_EN is a level that the core samples through mce_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_sched.est_busy_status", "u_sched.warp_busy_status", "u_sched.frame_pending"]
reason = "busy and frame pending status bits are levels read by APB through mce_sync"

# data held under a handshake
[[crossing]]
scheme = "qualified"
from = ["u_apb.cmd_code"]
reason = "the command code is loaded by the command write and held until the acknowledge returns, and the scheduler reads it only while core_cmd_valid, which follows the synchronized request, is high"

[[crossing]]
scheme = "qualified"
from = ["u_apb.g_word[7].g_stored.stored", "u_apb.g_word[8].g_stored.stored", "u_apb.g_word[9].g_stored.stored", "u_apb.g_word[10].g_stored.stored", "u_apb.g_word[11].g_stored.stored", "u_apb.g_word[12].g_stored.stored", "u_apb.est_cur_base", "u_apb.est_prev_base", "u_apb.est_next_base", "u_apb.est_vec_base", "u_apb.warp_vec_base", "u_apb.warp_r_base", "u_apb.warp_g_base", "u_apb.warp_b_base", "u_apb.g_word[24].g_stored.stored", "u_apb.g_word[25].g_stored.stored", "u_apb.g_word[26].g_stored.stored", "u_apb.g_word[27].g_stored.stored", "u_apb.g_word[28].g_stored.stored", "u_apb.g_word[29].g_stored.stored", "u_apb.g_word[32].g_stored.stored", "u_apb.g_word[33].g_stored.stored"]
to = ["u_sched.*"]
reason = "descriptor and attribute registers cannot change while a command write waits for its acknowledge, and the scheduler captures them through clock gates enabled by core_cmd_valid, which follows the synchronized command request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.overrun_hold", "u_cdc.field_hold"]
to = ["u_cdc.overrun_count", "u_cdc.field"]
reason = "the overrun count and field number are held in clk when their event handshake launches, are not reset, so that a core reset leaves them stable, and are copied into pclk by a clock gate enabled from the synchronized request of the same handshake"

# port budgets beyond the specification's functional ones
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "prdata*", "pready", "pslverr", "irq"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every port is driven and loaded alike
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# outputs and inputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]"]
reason = "every burst starts on a 32-byte beat, so the low five address bits are tied low"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[1]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "reads are one beat, or two for a source tile row that crosses a beat boundary, so ARLEN is 0 or 1"

[[allow]]
what = "constant_output"
names = ["m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "writes are single vector beats or 8-beat plane bursts, so AWLEN is 0 or 7"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "every read stream counts its own beats, so RLAST is kept with the beat only for the engines' assertions, which synthesis drops"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are whole 32-bit words and byte lanes are chosen by pstrb, so address bits 1:0 are ignored"

# activity for power from the sustained run, which estimates and warps together
[power]
workload = "test=workload"

# results of the flow
[files]
synth = "build/flow/$run/orfs/results/asap7/mce/base/1_2_yosys.v"
odb = "build/flow/$run/$stage.odb"
gds = "build/flow/$run/6_final.gds"
