include = "signoff/mce.limits.toml"
design = "design.json"

# kit macros, simulated by the project's behavioural models
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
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
lib = ["build/lib/asap7/asap7sc7p5t_*_LVT_SS_*.lib*", "build/lib/asap7/asap7sc7p5t_*_SLVT_SS_*.lib*", "build/lib/asap7/fakeram*.lib"]

[[corner]]
name = "TT"
lib = ["build/lib/asap7/asap7sc7p5t_*_LVT_TT_*.lib*", "build/lib/asap7/asap7sc7p5t_*_SLVT_TT_*.lib*", "build/lib/asap7/fakeram*.lib"]

[[corner]]
name = "FF"
lib = ["build/lib/asap7/asap7sc7p5t_*_LVT_FF_*.lib*", "build/lib/asap7/asap7sc7p5t_*_SLVT_FF_*.lib*", "build/lib/asap7/fakeram*.lib"]

# scan flops, their enable and the chain ports come from the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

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

# results of the flow; the routed database and GDS come with routing
[files]
synth = "build/flow/lanes3/orfs/results/asap7/mce/base/1_2_yosys.v"
