Run rebuild-c: the routing stages and sign-off with M6-M7 at full capacity
==========================================================================

Run ``rebuild-b`` is ``make NUM_CORES=12 signoff SIGNOFF_ARGS=--record`` in
a clean clone of commit ``0aca271``, the first commit whose global route
gives the clock trunk's layers M6-M7 all their tracks (``grt_m6.rst``). It
built the global route on ``rebuild-a``'s cached tree stage and died in the
third pass of its detailed route with the session that ran it. Run
``rebuild-c`` is the same command in a clean clone of commit ``07007dc``
(documents only since ``0aca271``) on the same build folder: make found the
global route's inputs unchanged and started at the detailed route. Every
stage ran at 12 threads; the figures are the flow's own reports and logs.

Routing stages
--------------

======================  ===========  =======================================
Stage                   Time         Result
======================  ===========  =======================================
Global route            28.5 min     ``rebuild-b``: 0 overflow; setup
                                     +21.2 ps at SS, hold +5.0 ps at FF,
                                     2,080 hold buffers in all
Detailed route          77 min       7 passes: 29,438, 4,634, 2,865, 96,
                                     8, 8, 0 violations; 688,977 um of
                                     wire, 960,850 vias; peak 32.3 GB
Repair, routed          70 min       before: setup +8.6 ps at SS, hold
                                     -9.9 ps at FF (a scan input); 75
                                     cells added, 2 resized; session 1
                                     stopped at DRT-1231 on
                                     ``u_sched.pending[163]``/SE (25 min),
                                     session 2 with that register's nets:
                                     4,109, 183, 109, 0 (30 min)
Clock repeaters         44 min       1 repeater:
                                     ``g_entry[1].field_q[0]`` (64.6 ps at
                                     SS, 87.6 um from its driver); 17 nets
                                     routed in one session: 118, 6, 6, 0
Hold stage              46 min       before: setup +9.8 ps at SS, hold
                                     -3.1 ps at FF (a scan input); 17 hold
                                     cells, setup +9.8 ps and hold +5.1 ps
                                     on estimated new nets; 241 nets routed
                                     in one session: 922, 47, 7, 0
                                     (31 min, peak 31.9 GB)
Final, fill, GDS        1 min
======================  ===========  =======================================

``make report-eco`` on the repair stage's database and extraction, in a
session of its own after the run::

  eco: routed, extracted max/slow worst slack 9.5 ps at u_est.u_window.g_bank[7].u_fwd.u_macro/wd_in[54]
  eco: routed, extracted min/fast worst slack 3.0 ps at u_est.u_sad.g_lane[2].u_lane.sum1_q[24][3]$_DFF_P_/SI
  eco: routed, extracted min/slow worst slack 10.3 ps at u_est.u_sad.g_lane[2].u_lane.sum1_q[24][3]$_DFF_P_/SI

The clock repeater then moved hold at FF to -3.1 ps on the register behind
it (``g_entry[1].field_q[0]``/SI), which the hold stage mended.

The detailed route's first two passes repeat ``rebuild-b``'s figures
(29,438 and 4,634 violations), so the route repeats at a fixed thread
count. Against ``rebuild-a``'s detailed route on the 0.05 adjustment
(30,693 violations after the first pass, 713,721 um of wire) it ends with
24,744 um less wire.

The clock leaves' sizing in the repair stage left the worst clock load at
62.8 ps at SS on the routed parasitics, where ``rebuild-a``'s left
106.1 ps, and the clock repeater stage found one register clock pin over
its 63 ps threshold where ``rebuild-a``'s found two, one of them at
106.2 ps.

``make report-clock-detours`` on the detailed route's database
(``DETOUR_DB=build/flow/lanes3/5_2_route.odb DETOUR_SOURCE=wires``)::

  clock detours (wires) in build/flow/lanes3/5_2_route.odb: 10 of 2583 clock nets over 1.5 times their half perimeter plus 10 um, 515 um over their spans in all; 0 without wires

against 26 nets and 1,551 um in ``rebuild-a``'s final wires. The ten are
leaf and gated nets of 9 to 17 loads (two SAD lane pipeline leaves, the
scheduler's, four of the AXI read capture and slot leaves, one warp hold
gate, one SAD block leaf), 34 to 83 um over their spans; no trunk net is
among them.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/mce.toml -j 8 --record`` on the
final database and GDS (70 minutes), then the project's checks. The
verdict::

  SIGNOFF PASS mce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The check that failed in ``rebuild-a`` now reads::

  PASS  clocks       16 of 16 items passed, 1659 s
    port_skew/func/SS/clk: 0.024238 ns (at most 0.05), u_axi_rd.rdata_in[141]$_DFF_P_/CLK at 0.3736, mean 0.3494; 0 of 709 port registers over
    port_skew/func/TT/clk: 0.018367 ns (at most 0.05), u_axi_rd.rdata_in[141]$_DFF_P_/CLK at 0.2718, mean 0.2534; 0 of 709 port registers over
    slew/func/TT: 39.716 ps (at most 60), u_est.u_sad.block_q[5][8]$_DFF_P_/CLK; 0 of 14380 pins over

(the item lines are from the run's ``report.json``). The AXI read capture
register that was furthest from the mean in ``rebuild-a`` (64.6 ps) is
still the furthest, at 24.2 ps; ``release-a`` had 32.7 ps.

=================================  ==============  ==============
Figure                             rebuild-c       release-a
=================================  ==============  ==============
Setup, func, SS                    +9.8 ps         +5.4 ps
Hold, FF / TT / SS                 +5.1 / +10.4 /  +5.0 / +10.5 /
                                   +20.2 ps        +22.1 ps
Port registers' arrival, SS        24.2 ps         32.7 ps
Register clock pin slew, TT        39.7 ps         54.7 ps
Clock skew, ``clk`` registers      73.5 ps         78.2 ps
Insertion delay, ``clk``, SS       349.4 ps        355.9 ps
IR drop, VDD / VSS                 1.45 / 1.44%    1.45 / 1.43%
Power, workload at TT              137.04 mW       137.15 mW
Cell area                          12,775.2 um2    12,858.8 um2
Wire                               689,063 um      708,921 um
=================================  ==============  ==============

The worst setup path ends at an SRAM write data pin
(``u_est.u_window.g_bank[7].u_fwd.u_macro/wd_in[54]``), the worst hold path
at FF at a scan input (``g_entry[1].data_q[162]``/SI). The mutants check
passed with the same four survivors as before (``mutants.rst``). The
figures above went into ``runs/signoff.csv`` (commit ``1b5071a``).

The project's checks (``make scan-sim xprop-sim checks``, run by the same
target after the sign-off):

==========================  ========  ===========================================
Check                       Result    Figure
==========================  ========  ===========================================
scan-shift simulation       pass      32 of 32 chains (24 of 457 flops, 6 of
                                      456, 2 of 338)
four-state simulation       pass      14 of 14 control outputs known
clock slew, both modes      pass      55.6 ps at SS at a gated warp buffer's
                                      input, 0 of 19,568 pins over 70 ps;
                                      50.3 ps at TT, 49.5 ps at FF
clock routing layers        fail      1,358 shapes on 140 trunk and 48 leaf
                                      nets
SLVT share                  pass      4.38%
utilization                 pass      56.21% at the floorplan, 60.02% routed
outline and floorplan       pass      3:2, pins, macros, chains
==========================  ========  ===========================================

So ``make signoff`` ends with an error, as it did for ``release-a``: the
sign-off passed, and the project's clock layer check, whose rule is in
``signoff/pending``, failed. The layer check reads::

  trunk: 14841.4 um on M6-M7, 1595.6 um of pin access below
  leaf: 30299.3 um on M2-M5, 0.0 um of pin access on M1
  FAIL: clock trunk on M6-M7 and leaf nets on M2-M5, apart from pin access (1358 shapes, on 140 trunk and 48 leaf nets)

against 1,548 shapes in ``release-a`` and 1,810 in ``rebuild-a``.

``route_rebuild_c.png`` shows the cells of the final database by unit
(``flow/picture.tcl`` and ``flow/picture.py`` on ``6_final.odb``).

The hand-off views of this layout and their model check are run
``handoff-rebuild-c`` (``model_check.rst``): every group within 5 ps at SS
and at FF.

Release verdict: run release-c
------------------------------

Run ``release-c`` is ``signoff run signoff/mce.toml --release --out
build/signoff_release -j 8`` in a clean clone of commit ``1b5071a`` (this
run's record added to ``07007dc``) on the same build folder, started beside
the project's checks and the hand-off's model checks. It took 61 minutes::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the ``--record`` run passed again, and the record check
found the run's figures within 2% of ``runs/signoff.csv``. The one row of
``signoff/pending``, the clock layer rule, has a key that names no check of
the sign-off; the ``--release`` run passed with it in place.
