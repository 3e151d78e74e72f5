Run mend-b: the mended RTL's layout rebuilt by make from the repair stage
========================================================================

Run ``mend-a`` (``mend_a.rst``) laid out the mended RTL, but its repair
stage needed a routing session by hand and its clock repeater stage left a
root-net load at 116.6 ps at SS. Two flow changes answer those:

- Commit ``4239a5d``: the clock repeater stage repeats trunk nets too, with
  a repeater of the driver's buffer cell, for any clock tree pin over 63 ps
  at SS; commit ``f57415a`` lets its timing round find ``box_list``.
- Commit ``063889c``: when the router stops with DRT-1231 (a pin without
  access point), the repair stages' routing (``flow/eco_route.py``) routes
  again every net with a wire within 1 um of that pin and the pin's own
  net, doubling the distance up to 4 um if the same pin stops it again,
  where it named only the pin's cell before. ``mend-a``'s hand step was
  this query on one pin.

Run ``mend-b`` is ``make NUM_CORES=12 gds`` from commit ``063889c`` in
``mend-a``'s build folder. The inputs of every stage up to the detailed
route were unchanged, so make started at the repair stage and reused
``mend-a``'s synthesis, placement, tree and routes (figures in
``mend_a.rst``). The sign-off and the project's checks then ran side by
side: ``signoff run signoff/mce.toml -j 8 --record`` and
``make -k NUM_CORES=3 scan-sim xprop-sim checks``, which is what
``make signoff`` runs one after the other. Every stage ran at 12 threads.

.. image:: route_mend_b.png
   :alt: routed MCE cells of run mend-b

Stages
------

======================  ===========  ============================================
Stage                   Time         Result
======================  ===========  ============================================
Repair stage            64 min       edit 147 s: 121 cells added, 1,544 nets
                                     to route; four routing sessions, 59 min
                                     (below); extraction; timing round: setup
                                     +10.7 ps at SS, hold +3.9 ps at FF,
                                     nothing to repair
Clock repeater stage    104 min      one repeater, ``clkbuf_repeat_0``, on the
                                     root net ``clknet_0_clk_regs`` ahead of
                                     ``clkbuf_split_84`` (116.8 ps at SS,
                                     116.4 um from its driver); 27 nets in
                                     three routing sessions, 59 min; timing
                                     round 1: setup +27.0 ps at SS, hold
                                     -0.8 ps at FF, 10 hold buffers, 147 nets
                                     in two sessions, 37 min; round 2: setup
                                     +27.0 ps, hold +5.0 ps, nothing to repair
Timing stage            2 min        setup +27.0 ps at SS, hold +5.0 ps at FF,
                                     no slew or capacitance violation; input
                                     passed through
Final, fill, GDS        1 min
======================  ===========  ============================================

Routing sessions
----------------

Repair stage (``5_3_eco``): the first three sessions stopped on a pin
without access point, and each time the nets near it were named for the
next; the fourth routed 1,895 nets (351 of them near the four pins) to no
violation in 19 passes::

  eco_route: DRT-1231 on u_sched.est_cur_base\[17\]$_SDFF_PN0_/SE; the nets near it are routed again
  eco_route: DRT-1231 on u_est.u_sad.block_q\[6\]\[36\]$_DFF_P_/SE; the nets near it are routed again
  eco_route: DRT-1231 on u_est.u_window.g_bank\[0\].u_bwd.u_macro/rd_out[48]; the nets near it are routed again
  eco_route: DRT-1231 on u_est.u_window.g_bank\[0\].u_bwd.rd_data\[39\]$_DFF_P_/SE; the nets near it are routed again
  eco_route: attempt 4 (first) ended with code 0

Violations by pass in the fourth session: 6,339, 328, 153, 11, 10, 10,
then 2 for twelve passes, 0.

Clock repeater stage (``5_4_clock``): the repeater's 27 nets ended with one
M6 short after 24 passes, between the root net and an output net of bank
0's backward window macro; the next session, on those two nets, ended with
one short between that output net and one of bank 4; the third, on those
two, routed clean. Its timing round's 147 nets stopped once on
``u_wrp.u_slicer.pln_dat_data\[34\]$_DFF_P_/D`` and routed clean with the
69 nets near it.

No step ran by hand: ``make`` rebuilt the layout from the committed files
from the repair stage on.

Sign-off
--------

``signoff run signoff/mce.toml -j 8 --record`` on this layout took 38
minutes (recorded in ``runs/signoff.csv``)::

  SIGNOFF PASS mce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ==============  ==============
Figure                            mend-b          mend-a
================================  ==============  ==============
Setup, func, SS                   +27.0 ps        +10.5 ps
Hold, FF                          +5.0 ps         +3.8 ps
Port registers' arrival, SS       30.7 ps         31.5 ps
Register clock pin slew, TT       42.2 ps         42.2 ps
IR drop                           1.47%           1.47%
Power, workload at TT             137.4 mW        137.4 mW
Cell area                         12,838 um2      12,837 um2
Wire                              713,441 um      713,395 um
================================  ==============  ==============

The worst setup path is now ``u_axi_rd.read_index[1]`` to
``u_est.u_sad.g_next[3].row_q[63]``, and the worst hold end a scan input of
``u_sched.warp_plane_base[11]``.

The project's checks (``make -k NUM_CORES=3 scan-sim xprop-sim checks``):

==========================  ========  ===========================================
Check                       Result    Figure
==========================  ========  ===========================================
Scan shift (``scan-sim``)   pass      32 of 32 chains, 14,380 flops, longest 457
Four-state (``xprop-sim``)  pass      14 of 14 control outputs known
Clock slew                  pass      55.4 ps at SS on ``clkbuf_split_83/A``
                                      (52.1 ps at TT, 51.7 ps at FF); 0 of
                                      18,984 tree pins over 70 ps
Clock layers                fail      1,536 shapes on 137 trunk and 57 leaf nets
SLVT                        pass      3.17%
Utilization                 pass      56.31% at the floorplan, 60.18% after
                                      routing
Outline, floorplan          pass
==========================  ========  ===========================================

The clock slew check passes again: ``mend-a`` read 116.6 ps at SS on the
root net's far load and release 1.0.1 (``rebuild-d``) 66.7 ps. The clock
layer check fails as on every layout of the released flow.

Open after this run:

- The clock layer check fails (1,536 shapes on 137 trunk and 57 leaf nets),
  so ``make signoff`` ends with an error after the SIGNOFF PASS line.
- Not run on this layout: the ``--release`` run. ``make handoff`` and the
  model checks ran on it as run ``handoff-mend-b`` (``model_check.rst``):
  every group within 5 ps at SS and FF.
