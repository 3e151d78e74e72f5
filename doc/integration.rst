==================
MCE integration
==================

The MCE is one hard block of the head-up display SoC, placed once. It is a
flat ASAP7 layout of 248.670 x 165.780 um with 22 SRAM macros, clocked by
``clk`` at 1.0 GHz and ``pclk`` at 100 MHz. It fetches frames through a 256-bit
AXI4 read master, writes vectors and bit-plane words through a 256-bit AXI4
write master, takes its commands on an APB4 slave and raises one level
interrupt. The function, the registers and the memory formats are given in
the MCE block specification and the MCE interface specification. This
document gives what the SoC needs to place, connect, time and test the block.

Release 1.0.1 is not signed off. Its layout (run ``rebuild-d``, a rebuild
from an empty build folder) gave SIGNOFF PASS from the sign-off command, but
the project's clock layer check fails on it, so ``make signoff`` ends with an
error. On that layout 1,439 wire shapes on 137 trunk and 72 leaf nets are off
their layers, where the plan keeps the trunk on M6-M7 and the leaves on M2-M5.
The RTL after release 1.0.1 mends five faults, among them the reset
gating of the port handshakes described under Port budgets. Its layout (run
``mend-b``, and rebuilt in run ``once-a`` with each SRAM view read once at
every corner) gave SIGNOFF PASS (setup +27.0 ps at SS, hold +5.0 ps at FF)
and passes the project's clock slew check (55.4 ps at SS), but the clock
layer check fails on it too (1,536 shapes on 137 trunk and 57 leaf nets),
so it is not signed off either. Its hand-off views (run ``handoff-mend-b``)
passed the model checks at SS and FF, every group within 5 ps; their models
also hold a combinational arc from ``rst_n`` to each AXI valid and ready
output and from ``presetn`` to ``pready``, kept at the late delay in the
early copies, since no hold is checked from the reset pins. The figures
below are release 1.0.1's unless a row names another run.

Pins
====

Signal pins are on three edges, on M5 along the north and south edges and on
M4 along the west edge. The east edge has no pins. Regions are fractions of
the die width from the south-west corner.

=====  =====  ====  =========================================  =================
Edge   Layer  Pins  Ports                                      Region
=====  =====  ====  =========================================  =================
South  M5     322   ``m_axi_ar*``, ``m_axi_r*``                2% to 45%
South  M5     3     ``clk``, ``rst_n``, ``field_start``        47% to 53%
South  M5     354   ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``  55% to 98%
West   M4     88    ``pclk``, ``presetn``, APB, ``irq``        y 4.0 to 58.64 um
North  M5     65    ``scan_en``, ``scan_in``, ``scan_out``     2% to 98%
=====  =====  ====  =========================================  =================

The exact pin shapes are in the LEF abstract. Every data input drives one
``BUFx4_ASAP7_75t_L`` beside its pin and every output is driven through one,
so each pin sees the same small load and drive. ``clk`` drives a
``BUFx16f_ASAP7_75t_L`` beside its pin. The timing assumes a
``BUFx4_ASAP7_75t_L`` driving each input and 4 fF on each output.

Supplies
========

===========  =====================================================================
Item         Value
===========  =====================================================================
Nets         ``VDD`` and ``VSS``, one domain, no power switches
Pins         straps on M9, 1.6 um wide at a 21.6 um pitch (11 ``VDD`` and 12
             ``VSS`` shapes)
Voltage      the kit's: 0.70 V typical, 0.63 V at the slow corner
Layers used  M1 and M2 rails, M5 to M9 straps; M8 and M9 carry supply only
===========  =====================================================================

The SoC grid connects to the block's M9 straps. The abstract blocks M1 to M8
over the whole die, since the block's signals use M2 to M7 and its straps M5 to
M8.

Static IR drop
--------------

The requirement of 2% per rail is shared between the block and the SoC, since
their drops add. The block's own drop, from ideal supplies at its M9 pins, is:

======  ==================  =======================================  =============
Rail    Drop                Worst point                              Run
======  ==================  =======================================  =============
VDD     1.36% (9.5 mV)      forward window bank 1 (11.6, 97.2 um)    ``rebuild-d``
VSS     1.44% (10.1 mV)     an SRAM clock buffer in the backward     ``rebuild-d``
                            window channel (161.1, 84.2 um)
======  ==================  =======================================  =============

The SoC grid must therefore hold its own drop to the block's M9 pins within
0.64% on VDD and 0.56% on VSS. The block's figures rest on the assumed SRAM
powers of the specification (48.0 mW in all), since the SRAM views carry none,
so they are estimates. The power of the workload run is 137.0 mW at TT (run
``rebuild-d``).

Clocks
======

=========  ==========  ======================================================
Clock      Period      Note
=========  ==========  ======================================================
``clk``    1.0 ns      core clock; 10 ns in the ``shift`` mode
``pclk``   10.0 ns     APB clock, asynchronous to ``clk``; 10 ns in ``shift``
=========  ==========  ======================================================

The two clocks have no phase relation, and every crossing between them is
inside the block. The timing of the block's ports counts from the mean clock
arrival at its port registers, so the SoC balances the clock it brings to each
clock pin against that arrival:

===============================  ==========  ==========  ==========  =============
Mean arrival at port registers   SS          TT          FF          Run
===============================  ==========  ==========  ==========  =============
``clk``                          349.4 ps    252.5 ps    204.7 ps    ``rebuild-d``
``pclk``                         174.6 ps    124.5 ps    100.5 ps    ``rebuild-d``
===============================  ==========  ==========  ==========  =============

The port registers' arrivals lie within 34.7 ps of the mean at SS for
``clk`` (``u_axi_wr.bresp_in[0]`` at the far end) and 10.8 ps for
``pclk``, against 50 ps that the port budgets allow (run ``rebuild-d``). The
Liberty models carry the block's own clock insertion delay to the port
registers (run ``handoff-rebuild-d``, ``runs/model_check.rst``).

Resets
======

=============  ==========  ===============================================================
Reset          Active      Minimum length
=============  ==========  ===============================================================
``rst_n``      low         64 ``clk`` cycles and 4 ``pclk`` cycles, whichever is longer:
                           64 ns in the functional mode, 640 ns in ``shift``
``presetn``    low         the same as ``rst_n``
=============  ==========  ===============================================================

Both resets may be asserted and released at any time, alone or together,
asynchronously to either clock. Each is synchronized inside the block in its
own domain and acts synchronously, so both clocks must run during a reset. The AXI interconnect must be reset with
``rst_n``, since outstanding transfers are dropped. While a domain is in reset
its ports accept no transfer: ``pready`` stays low during ``presetn``, and the
AXI valid and ready outputs stay low during ``rst_n``.

After either reset ends, ``STATUS.CORE_RESET`` reads 1 and a command completes
with PSLVERR until the core's reset state has crossed into ``pclk``. In run
``reset_cross`` of the testbench a command was refused in the first pclk cycle
after ``rst_n`` and in the first three after ``presetn``. Software polls
``STATUS.CORE_RESET`` before its first command.

``field_start`` is asynchronous and must stay high and low for at least three
``clk`` cycles each.

Port budgets
============

All budgets count from the mean clock arrival at the port registers. An input
budget is the latest arrival of the data at the pin after the clock edge, and
an output budget is the part of the period that the SoC keeps after the pin
for its own path. The earliest arrival and the SoC's hold requirement are both
0 for every port.

======================================  ======  ==========  ========  ========
Ports                                   Mode    Clock       Input     Output
======================================  ======  ==========  ========  ========
``m_axi_*``                             func    ``clk``     400 ps    450 ps
``m_axi_*``                             shift   ``clk``     400 ps    450 ps
APB inputs, ``prdata``, ``pready``,     both    ``pclk``    5.0 ns    5.0 ns
``pslverr``, ``irq``
``scan_in``, ``scan_out`` 0 to 29       func    ``clk``     400 ps    450 ps
``scan_in``, ``scan_out`` 0 to 29       shift   ``clk``     5.0 ns    5.0 ns
``scan_in``, ``scan_out`` 30 and 31     both    ``pclk``    5.0 ns    5.0 ns
======================================  ======  ==========  ========  ========

``rst_n``, ``presetn`` and ``field_start`` are synchronized inside the block.
Their path from the pin to the first flop is bounded to 1.0 ns, and hold is
not checked on them. ``rst_n`` also gates the five AXI valid and ready
outputs, and ``presetn`` gates ``pready``, so these outputs fall through a
gate as soon as their reset pin falls. The path from ``rst_n`` is bounded to
1.0 ns less the outputs' 450 ps budget, and the path from ``presetn`` to
``pready`` to 10 ns less its 5.0 ns budget. ``m_axi_arready``, ``m_axi_awready`` and
``m_axi_wready`` are not registered at the pin. Each drives the load enables
of its channel's two-entry output register, so the 400 ps budget is what the
interconnect may use for them. ``m_axi_rlast`` is not used, and the low five
address bits and the unused ``AxLEN`` bits are constant (see the interface
specification).

Scan
====

The block has full scan with 32 chains. ``scan_en`` high selects shift, and
it is also the clock gates' test enable, so every gated clock runs while it is
high. In the functional mode ``scan_en`` must be held low. Every scan cell is
an ``SDFH`` whose scan path leaves through the inverting output, so each flop
of a chain inverts the data that it passes on.

==========  ==========  ===============  =============
Chains      Clock       Flops a chain    Run
==========  ==========  ===============  =============
0 to 29     ``clk``     456 or 457       ``rebuild-d``
30, 31      ``pclk``    338              ``rebuild-d``
==========  ==========  ===============  =============

Both clocks shift at 100 MHz, and no chain changes clock. The project's shift
simulation (``make scan-sim``) passed every chain end to end on the routed
netlist of run ``rebuild-d``. The order of the flops on each chain is written by
the flow at each build, so test patterns are generated from the hand-off
netlist of the same build.

Hand-off views
==============

``make handoff`` builds the views from the routed database under
``build/handoff``. Run ``handoff-rebuild-d`` built every view below from the
layout of run ``rebuild-d``, in a clean checkout of the release
commit (``runs/model_check.rst``).

====================  =======================================================
View                  Content
====================  =======================================================
``mce.gds``           layout with metal fill, streamed through KLayout
``mce.v``             Verilog netlist without the physical-only cells (taps
                      and fillers), for simulation and timing
``mce_pg.v``          Verilog netlist with the supply connections and the
                      physical-only cells, for LVS at the SoC
``mce.lef``           abstract: the die outline, the signal pins on M4 and M5,
                      the supply pins on M9, and obstructions over the whole
                      die on M1 to M8
``mce_SS.lib``        timing model at the aged slow corner
``mce_FF.lib``        timing model at the fast corner
``mce_SS.spef`` and   parasitics of the routed block, one file a corner
``mce_FF.spef``
``mce_func.sdc`` and  constraints of each mode, self-contained: every value
``mce_shift.sdc``     that the project's files compute is written out, so
                      they need no other file
====================  =======================================================

Each timing model is written in a session of its own for one corner, from an
SDC that sets no driving cell on the clock ports, so the model's clock arcs
start at the pin. ``flow/grade_libs.py`` is handed off with the views.

Grade set-up
============

The timing of the block and of the SoC around it is signed off on graded
copies of the kit's libraries, which ``flow/grade_libs.py`` writes at every
build from the installed kit (``make libs``, or
``python3 flow/grade_libs.py --source $FLOW_HOME/platforms/asap7/lib/NLDM
--dest build/lib/asap7``). Nothing in the kit is loosened. At every corner
the sign-off reads each SRAM view once, from these copies, in place of the
kit's file.

================================  ==========================================
Change in the copies              Applies to
================================  ==========================================
Delay tables (``cell_rise``,      every cell of the SS libraries (end-of-life
``cell_fall``) times 1.04         aging)
``max_transition`` at most        every data pin of every library, the SRAM
150 ps                            views included; clock pins keep the kit's
                                  limit, and the 70 ps clock limit is set by
                                  the constraints
================================  ==========================================

The constraints then add 5% OCV early and late on cells and nets. The SRAM
views are typical only, so the constraints derate them by 0.90 early and
1.144 late (10% for the missing corners and 4% for aging). The flow, not the
script, keeps the clock trunks on M6 and M7.

Estimates
=========

The SRAM views of the kit are typical only and carry no power, so these
figures are estimates:

- every setup and hold figure of a path that starts or ends at an SRAM, which
  includes the window banks' write data (+66.4 ps at SS at worst in run
  ``rebuild-d``),
- the SRAM clock-to-output time (218 ps before derates) and the 50 ps setup
  and hold of the SRAM inputs, which the timing models pass on,
- the IR drop, which rests on the assumed SRAM powers,
- the power figure, in which the SRAMs take what their views state.

Known limitations
=================

- The clock wires are not kept to their layers, so release 1.0.1 is not
  signed off (figures at the top of this document). The SoC's own routing is
  not affected, since the abstract blocks M1 to M8 over the whole die.
- Setup has +38.0 ps and hold +4.4 ps of margin inside the block at the
  sign-off corners (run ``rebuild-d``). Flat timing of the SoC
  with the block's netlist and parasitics can read hold inside the block a
  few picoseconds worse than the block's own sign-off does, against that
  4.4 ps; where the SoC times the block flat, check hold there at FF.
- Each output block is warped with its own vector (design review R11), so a
  part of an object that moves into blocks whose vector is zero is not drawn.
  The planned change is described in the specification under Known
  limitations.
- After either reset a command can be refused with PSLVERR for a few
  ``pclk`` cycles (see Resets).
