Run mend-a: the mended RTL laid out with release 1.0.1's flow
=============================================================

Five faults were found in the RTL of release 1.0.1 (commit ``f7a6d3e``), and
commit ``407032d`` mends them:

- The synchronized reset cleared the AXI port registers one ``clk`` edge
  after ``rst_n`` fell, so ARVALID, RREADY and BREADY stayed high for the
  first two edges of a reset (``pready`` likewise for the first edge of
  ``presetn``). The reset pins now gate the five AXI valid and ready outputs
  and ``pready`` (``rtl/mce.sv``), and the SDC bounds the new path from
  ``presetn`` to ``pready`` to one ``pclk`` cycle.
- A field start or ``START_EST`` with a zero width or height wrapped the
  loop ends to a 128 x 128-block frame and read and wrote memory from
  address 0. Both engines now end such a frame at its start and raise its
  done event.
- The ``field_start`` synchronizer and edge register reset to 0, so a strobe
  held high through a core reset started a field at the release. Both now
  reset to 1.
- The slicer's burst assertion fired when the next block's plane 0 loaded
  in the cycle in which the last beat of the open burst was taken, under a
  legal WREADY stall. The assertion now allows that take.
- A core reset cleared the held overrun count and field number while
  ``pclk`` could be copying them. The held copies have no reset now.

The testbench checks the AXI valid and ready outputs at every ``clk`` edge of
``rst_n`` and ``pready`` at every ``pclk`` edge of ``presetn`` from the first
edge, and each fault has a test that fails on the RTL of ``f7a6d3e`` and
passes on ``407032d`` (commit ``c3cacf5``). The flow is release 1.0.1's, with
the clock-window route left out of the default.

Run ``mend-a`` is ``make NUM_CORES=12 gds`` from commit ``c3cacf5`` in an
empty build folder on a new build host, then the sign-off and the project's
checks side by side (``signoff run signoff/mce.toml -j 8 --record`` and
``make -k scan-sim xprop-sim checks``), which is what ``make signoff`` runs
one after the other. Every stage ran at 12 threads.

.. image:: route_mend_a.png
   :alt: routed MCE cells of run mend-a

Stages
------

======================  ===========  ============================================
Stage                   Time         Result
======================  ===========  ============================================
Libraries, synthesis    3 min        78,048 instances, 14,380 flops
Floorplan, placement    9 min        setup +39.6 ps at SS, hold -12.5 ps at FF
                                     (SRAM write data, left to the tree);
                                     12,004.4 um2, 58.05%
Clock tree              4 min
Tree repair             2 min        2,044 clock buffers, 1,255 hold buffers;
                                     setup +7.7 ps at SS, hold 0.0 ps at FF
Global route            21 min       0 overflow; 1,670 hold buffers in all;
                                     setup +23.7 ps at SS, hold +4.9 ps at FF
Detailed route          57 min       18 passes: 30,268, 4,101, 2,598, 89, 27,
                                     27, then 3 M6 shorts for six passes, 1 for
                                     five, 0; 968,561 vias; peak 32.8 GB
Repair stage            126 min      edit 144 s: before, setup +10.6 ps at SS,
                                     hold -4.2 ps at FF (a scan input); 121
                                     cells added, 1,544 nets to route; six
                                     routing sessions by the flow, 98 min, then
                                     one by hand, 23 min (below); extraction;
                                     timing round: setup +10.5 ps at SS, hold
                                     +3.8 ps at FF, nothing to repair
Clock repeater stage    2 min        no register clock pin over 63 ps at SS;
                                     input passed through
Timing stage            2 min        setup +10.5 ps at SS, hold +3.8 ps at FF,
                                     no slew or capacitance violation; input
                                     passed through
Final, fill, GDS        2 min
======================  ===========  ============================================

The repair stage's routing
--------------------------

The repair stage's routing sessions (``flow/eco_route.py``) stopped four
times on a pin without access point and named its cell, each time a
different one, as in ``rebuild-d``::

  eco_route: DRT-1231 on u_sched.est_cur_base\[17\]$_SDFF_PN0_/SE; its cell's nets are routed again
  eco_route: DRT-1231 on u_est.u_window.g_bank\[0\].u_bwd.u_macro/rd_out[48]; its cell's nets are routed again
  eco_route: DRT-1231 on u_wrp.u_slicer.pln_dat_data\[34\]$_DFF_P_/D; its cell's nets are routed again
  eco_route: DRT-1231 on u_est.u_window.g_bank\[0\].u_bwd.rd_data\[39\]$_DFF_P_/SE; its cell's nets are routed again

The fifth session routed to one violation after 22 passes, between two
output nets of backward window bank 4. The sixth and last, continuing from
that route with those two nets, stopped on a pin of bank 0's macro whose
nets had all been routed again since the second session::

  [ERROR DRT-1231] Pin u_est.u_window.g_bank\[0\].u_bwd.u_macro/rd_out[36] does not have access point
  eco_route: no attempt of 6 routed the repair
  eco_stage: FAIL: the routing sessions in build/flow/lanes3/5_3_eco/edit failed

The pin's access is blocked by wires of other nets that keep them, and
renaming the macro's cell does not free it. The stage was continued by hand
from its own files: a scratch OpenROAD query listed the 46 nets with a wire
shape within 1 um of that pin (output nets of banks 0 and 4, a scan enable
net and buffered nets beside the macro), they were written as ``net`` lines
to the stage's ``5_3_eco_again.txt`` with the macro's ``cell`` line, and
``flow/eco_route.py --keep --attempts 4`` routed 163 nets from the partial
route to 0 violations in 15 passes (840, 85, 17, 8, ... 1, 0). The rest of
the stage (extraction and the timing round) ran through ``flow/eco_stage.py``'s
own functions, and ``make`` went on from the clock repeater stage. No
script of the repository does that step, so ``make`` in an empty build
folder stops at the repair stage on this host, and the flow cannot yet
rebuild this layout by itself.

Sign-off
--------

``signoff run signoff/mce.toml -j 8 --record`` on this layout took 36
minutes (recorded in ``runs/signoff.csv``)::

  SIGNOFF PASS mce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ==============  ==============
Figure                            mend-a          rebuild-d
================================  ==============  ==============
Setup, func, SS                   +10.5 ps        +38.0 ps
Hold, FF                          +3.8 ps         +4.4 ps
Port registers' arrival, SS       31.5 ps         34.7 ps
Register clock pin slew, TT       42.2 ps         46.6 ps
IR drop                           1.47%           1.44%
Power, workload at TT             137.4 mW        137.0 mW
Cell area                         12,837.2 um2    12,815.6 um2
Wire                              713,395 um      702,422 um
Synthesized cells                 78,028          78,438
================================  ==============  ==============

The project's checks (``make -k scan-sim xprop-sim checks``):

==========================  ========  ===========================================
Check                       Result    Figure
==========================  ========  ===========================================
Scan shift (``scan-sim``)   pass      32 of 32 chains, 14,380 flops, longest 457
Four-state (``xprop-sim``)  pass      14 of 14 control outputs known
Clock slew                  fail      116.6 ps at SS on ``clkbuf_split_84/A``
                                      and 101.2 ps on ``clkbuf_2_2_0_clk_regs/A``
                                      (114.2 and 98.0 ps at TT); 2 of 18,982
                                      tree pins over 70 ps
Clock layers                fail      1,468 shapes on 135 trunk and 56 leaf nets
SLVT                        pass      3.17%
Utilization, outline,       pass
floorplan
==========================  ========  ===========================================

The two slow pins are loads of the root net ``clknet_0_clk_regs``, whose
``BUFx24`` driver stands 116 um from ``clkbuf_split_84``; the route ran
80.9 um of that net on M5, 77.7 um on M6 and 21.0 um on M7. The clock
repeater stage looked at leaf nets only and passed its input through.

The clock repeater stage on trunk nets
--------------------------------------

Commit ``4239a5d`` lets the clock repeater stage put a repeater on any clock
net with a tree pin over 63 ps at SS. ``make NUM_CORES=12 gds`` from it
reran that stage on this layout::

  eco clock: clkbuf_split_84 (116.6 ps at SS, 116.4 um from its driver) and 0 more loads of clknet_0_clk_regs behind clkbuf_repeat_0

Its routing stopped once on a pin of the same bank 0 macro
(``u_macro/rd_out[23]``, DRT-1231) and routed clean on the second attempt,
with that cell's nets. Its timing round then read setup +27.0 ps at SS and
hold +0.1 ps at FF (under the stage's 5 ps margin), repaired hold and
stopped before routing with ``invalid command name "box_list"``:
``flow/eco_timing.tcl`` did not source ``flow/leaf_guides.tcl``, which
defines it, and no earlier timing round had had anything to repair. The
script now sources it; that change has not been run. The layout with the
repeater therefore has no GDS, no sign-off and no clock slew figure, and
the signed-off layout of this run is the one above, which fails the clock
slew check.

Open after this run:

- The clock slew check fails on the signed-off layout (116.6 ps at SS,
  limit 70).
- The repair stage's routing needs the step by hand above, so ``make``
  from an empty build folder stops there.
- The clock layer check fails, as in every release.
