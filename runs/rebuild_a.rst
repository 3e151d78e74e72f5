Run rebuild-a: from an empty build folder, with the clock nets routed first
===========================================================================

Run ``rebuild-a`` is ``make NUM_CORES=12`` from an empty build folder with an
empty home folder, in a clean checkout, on a build host that had been
replaced, so no earlier result was at hand. It went up to the global route
from commit ``e123f3d`` (``make build/flow/lanes3/5_1_grt.odb``), then on
from commit ``e0454e3`` (``make NUM_CORES=12 signoff``), which routes the
clock nets first, and, once that had failed, from commit ``0730ba2``, whose
detailed route is the release's again. Against the release commit
``3ceca6d`` these commits change only the detailed route stages (in
``e0454e3``), the routing sessions' closing lines and the documents. Every
stage ran at 12 threads. The figures are the flow's own reports.

Stages up to the global route
-----------------------------

======================  ===========  =======================================
Stage                   Time         Result
======================  ===========  =======================================
Libraries, synthesis    3.5 min      77,806 instances, 14,380 flops
Floorplan               27 s
Placement with scan     8.0 min
Detailed placement      83 s         setup +23.6 ps at SS, hold -17.6 ps at
                                     FF (SRAM write data, left to the
                                     tree); 11,936.4 um2, 57.87%
Clock tree              269 s
Tree repair             127 s        2,333 clock buffers, 1,792 hold
                                     buffers; setup +3.7 ps, hold +2.8 ps
                                     at FF
Global route            33 min       0 overflow; 3,256 hold buffers in
                                     all; setup +3.0 ps at SS, hold -0.9 ps
                                     at FF (a scan-in pin)
======================  ===========  =======================================

Placement and the tree stage give the figures of runs ``clean-a`` and
``close-b`` to the tenth of a picosecond (``clean_a.rst``, ``close_b.rst``:
1,790 hold buffers there, 1,792 here). The global route differs from
``close-b``'s (setup -3.2 ps, hold -5.7 ps, 2,438 hold buffers), which was
made at 8 threads.

The clock nets routed first
---------------------------

This is the third attempt at the specification's clock layer rule (trunk on
M6-M7, leaves on M2-M5, each apart from pin access within 1.5 um of a pin).
The first two, in earlier runs, took the tree builder's dummy loads away and
moved the guides onto the right layers. Run ``clkfirst-a`` began the third
and was stopped in its first pass.

Commit ``e0454e3`` made the detailed route two stages. The clock route
(``flow/route_clock.tcl`` there) routed the 2,583 clock nets on the
corrected guides with the guides of the 86,990 other nets taken off, so
that the router routed the clock nets alone while every track was free. It
ended clean after four passes (4,167, 110, 55 and 0 violations), in 18
minutes at a peak of 23.3 GB. The signal route (``flow/route_detail.tcl``
there) gave the signal nets their guides back from the global route and
held the clock wires as obstructions, their wires taken off their nets, to
be attached again after the route. A trial on the flow's small example
block (``gcd`` on the same platform, scratch scripts, not in the
repository) showed why the wires had to be held: with the clock nets routed
first and left on their nets, the router changed all six of them in the
signal route, with or without guides, and moved two onto other layers; held
as obstructions, all six came back unchanged and the route ended with no
violation. The same trial showed that marking the held-back nets special,
as ``clkfirst-a`` did, stops the router with DRT-0300.

The project's layer check on the clock route's database
(``CHECK_DB=build/flow/lanes3/5_2_clock.odb``)::

  trunk: 15552.2 um on M6-M7, 1564.1 um of pin access below
  leaf: 30214.0 um on M2-M5, 0.0 um of pin access on M1
  FAIL: clock trunk on M6-M7 and leaf nets on M2-M5, apart from pin access (1127 shapes, on 127 trunk and 43 leaf nets)

So the router leaves the guides' layers even when it routes the clock nets
alone on free tracks. Of the 1,127 shapes, 854 are trunk wires and vias on
M2 to M5 (532 of them on M5 or its via to M6), 154 of them within 2 um of a
pin's reach and 126 more than 10 um from any pin, and 273 are leaf wires and
vias on M6 and M7. One trunk net, ``clknet_0_u_est.u_sad.u_window_gate.gclk``,
drops from M6 to M4 and back at five points along one row 11 to 14 um from
its pins. The router takes its guides as a preference, not as a limit; the
same behaviour, a net routed on another layer than its guide's, is an open
report of the flow's (``Detailed route chooses to go up to M6 when route
guide says M2``).

On this block the signal route around the held clock wires did not close.
Its violations after each pass::

  31985, 6361, 4896, 892, 620, 585, 568, 568, 568, 568, 568, 560

After the twelfth pass they stood at 560, 542 of them on M2 and the rest
on V2 and M3 (290 shorts, 222 end-of-line keep-outs, 37 spacing and 11
end-of-line misses), where the one-session route of ``clean-a`` had come to
0 by its thirteenth pass. The session was stopped in its thirteenth pass,
after 89 minutes at a peak of 37.2 GB, before it wrote its report, so the
nets of those violations were not listed. Their layer, where the cells'
pins are reached, and the stall, which the one-session route does not
show, point to the held clock wires, which the router can neither move nor
route through; that was not shown net by net.

So the third attempt missed as well: the clock nets alone leave 1,127
shapes off their layers, against 1,548 on the released layout, and holding
them costs the signal route its closure. Commit ``0730ba2`` takes the flow
back to the release's one detailed route, and the clock layer rule stays
open in the pending list with the released figure and this cause.

One detailed route
------------------

From the same global route, the release's one-session detailed route
(commit ``0730ba2``) ended clean after six passes (30,693, 5,135, 3,361,
115, 2 and 0 violations), in 47 minutes at a peak of 32.4 GB, with
713,721 um of wire and 990,742 vias. The layer check on its database::

  trunk: 15508.2 um on M6-M7, 1599.7 um of pin access below
  leaf: 30709.2 um on M2-M5, 0.0 um of pin access on M1
  FAIL: clock trunk on M6-M7 and leaf nets on M2-M5, apart from pin access (1467 shapes, on 139 trunk and 48 leaf nets)

So the clock nets routed alone left 340 fewer shapes off their layers
(1,127 against 1,467) on the same global route, not none.

The repair stage then read the route's extraction::

  eco: before repair max/slow worst slack -21.4 ps at u_est.u_window.g_bank[7].u_fwd.u_macro/wd_in[45]
  eco: before repair min/fast worst slack -11.7 ps at u_est.u_window.g_entry[1].field_q[2]$_DFF_P_/D
  eco: before repair min/slow worst slack 10.3 ps at u_est.u_vsel.threshold[0]$_DFF_P_/SI
  eco: 200 cells added, 24 resized or moved, 0 removed
  eco: wires of 2777 nets removed
  pass: the incremental global route has no overflow

Its sizing of the clock drivers left the worst clock load at 106.1 ps at SS
on the routed parasitics, where ``close-c``'s had left 96.2 ps; the clock
repeater stage and the clock slew check come after it. The edit took 251 s.
Its routing sessions (``flow/eco_route.py``), at 12 threads:

=======  ==========================  ===========  ===========================
Session  Start                       Time         End
=======  ==========================  ===========  ===========================
1        repaired database, 2,978    28 min       DRT-1231 on
         nets                                     ``u_axi_rd.g_slot[1].word[153]``/SI
                                                  at 70% of the second pass
2        repaired database, that     42 min       3 violations after 24
         register's nets added                    passes: 9888, 588, 330,
                                                  31, 23, 23, 9 ... 6, 3, 3
3        session 2's wires, the 5    25 min       0 violations after 6
         nets of the 3 violations                 passes: 66, 6, 7, 2, 2, 0
=======  ==========================  ===========  ===========================

Sessions 1 and 2 went as the repair stage's did in ``close-c``: a stop at a
pin that had lost its access, then a clean restart with that register's
nets, and a few violations left for a last session, which ended clean at
a peak of 32.8 GB. ``flow/report_eco.tcl`` on the stage's own extraction,
in a session of its own beside the run::

  eco: routed, extracted max/slow worst slack 5.6 ps at u_est.u_window.g_bank[7].u_fwd.u_macro/wd_in[57]
  eco: routed, extracted min/fast worst slack -9.4 ps at u_wrp.u_seq.buffer_word[291]$_DFF_P_/SI
  eco: routed, extracted min/slow worst slack 14.7 ps at u_wrp.u_seq.buffer_word[291]$_DFF_P_/SI

Setup is met at SS; hold misses by 9.4 ps at FF on a scan input, where
``close-c``'s repair stage had left +3.8 ps. The hold stage after the clock
repeater repairs hold again on the routed wires with a 5 ps margin, so
this miss is its to mend. The run was in the clock repeater stage when
this record was written; the repeater and hold stages, the GDS and the
sign-off of this layout are still to come.
