# scan shift mode, times in ps and loads in fF

# clocks
# the tester shifts both domains at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# shift only; the functional mode holds the enable low
set_case_analysis 1 [get_ports scan_en]

# electrical limits
set_max_transition 150 [current_design]
set_max_transition -clock_path 70 [all_clocks]
set_max_fanout 24 [current_design]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only: 10% for the missing corners, and 4% more late for aging
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32 */fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.144 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32 */fakeram_256x64 */fakeram_256x128}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# AXI masters on clk
set core_io [at_mean_arrival clk]
set axi_inputs [get_ports {m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid m_axi_awready m_axi_wready m_axi_bid m_axi_bresp* m_axi_bvalid}]
set axi_outputs [get_ports {m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arcache* m_axi_arprot* m_axi_arvalid m_axi_rready m_axi_awid m_axi_awaddr* m_axi_awlen* m_axi_awcache* m_axi_awprot* m_axi_awvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready}]
set_input_delay {*}$core_io -max 400 $axi_inputs
set_input_delay {*}$core_io -min 0 $axi_inputs
set_output_delay {*}$core_io -max 450 $axi_outputs
set_output_delay {*}$core_io -min 0 $axi_outputs

# APB slave and interrupt on pclk
set apb_io [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata* pstrb*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_input_delay {*}$apb_io -max 5000 $apb_inputs
set_input_delay {*}$apb_io -min 0 $apb_inputs
set_output_delay {*}$apb_io -max 5000 $apb_outputs
set_output_delay {*}$apb_io -min 0 $apb_outputs

# scan chains
# chains 30 and 31 hold the pclk flops, the others the clk flops
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 30} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
set clk_scan_inputs [get_ports $clk_scan_inputs]
set clk_scan_outputs [get_ports $clk_scan_outputs]
set_input_delay {*}$core_io -max 5000 $clk_scan_inputs
set_input_delay {*}$core_io -min 0 $clk_scan_inputs
set_output_delay {*}$core_io -max 5000 $clk_scan_outputs
set_output_delay {*}$core_io -min 0 $clk_scan_outputs
set_input_delay {*}$apb_io -max 5000 [get_ports {scan_in[30] scan_in[31]}]
set_input_delay {*}$apb_io -min 0 [get_ports {scan_in[30] scan_in[31]}]
set_output_delay {*}$apb_io -max 5000 [get_ports {scan_out[30] scan_out[31]}]
set_output_delay {*}$apb_io -min 0 [get_ports {scan_out[30] scan_out[31]}]

# asynchronous inputs
# rst_n, presetn and field_start are synchronized inside the block, so only
# their wire and buffer delay is bounded, to one core cycle, and hold is not checked
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn field_start}]
set_false_path -hold -from [get_ports {rst_n presetn field_start}]

# The reset pins also gate the AXI valid and ready outputs and pready, which
# must be low from the reset's first edge. The bound above leaves rst_n's gates
# the AXI output budget; presetn gets one pclk cycle to pready, less its budget.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_ports pready]

# clk and pclk crossings
# every crossing goes through mce_sync or is data held under a four-phase
# handshake, so the path is bounded to one core cycle and hold is not checked
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
