Run close-c: the repair stage on close-b's routed wires, to sign-off
====================================================================

Run ``close-c`` is ``make NUM_CORES=12 signoff`` from commit ``c21abd8`` in
the build cache of run ``close-b``. Every stage up to the detailed route is
``close-b``'s (their inputs had not changed), so the run starts at the
repair stage on the routed wires, then fills, writes the GDS and signs off.
The figures are the flow's own reports unless sign-off is named.

What changed in the repair stage
--------------------------------

Against the repair stage that ended ``close-b`` with one M2 short:

- A routing session that ends with violations writes its routed database
  (``5_3_eco_partial.odb``). The next session starts from those wires and
  routes again only the nets of the violations left, on both sides, on
  their guides from the repaired database. In ``close-b`` the last short was
  against a net that kept its wires, and the router moves no wire of such a
  net; the earlier way (the whole session again with that net added) cost
  another full session of about 1 h 10 min.
- A session runs 24 passes, not 64: in ``eco-h2`` two violations were left
  from the fourth pass to pass 21.
- Clock drivers are sized to the extracted wires: a driver whose loads see
  more than 60 ps at SS takes the next larger cell (the tree stage sizes to
  55 ps on placement parasitics). Sign-off of ``close-b`` read 62.6 ps at TT
  on four register clock pins behind a BUFx8 leaf driver.
- ``flow/eco_nets.txt`` lists nets that the stage routes again for a stated
  reason: ``scan_enable_tree_0_445_net``, whose M2 corner spacing at
  (123.975, 59.337) um sign-off found in ``close-b`` and the router's own
  report did not list.

Two trials came before the run, outside make. ``eco-t`` tried the
continuing session on ``close-b``'s detailed route with one net and one
register's nets named (6 nets): the guides were copied from the repaired
database, 88,650 other nets lost theirs, and its first pass went at about
1.5 minutes a tenth at 8 threads and 29 GB, as a full session does. It was
stopped at 30% of that pass to free the memory. ``eco-r`` ran the repair
session alone on ``close-b``: 133 cells added, 27 resized or moved, 1,932
nets to route again, no overflow.

Clock slew on the warp trunk
----------------------------

The clock driver sizing on ``close-b``'s extracted wires::

  clock leaves: sizing round 1, worst load slew 98.9 ps at SS, 5 drivers sized up
  clock leaves: sizing round 2, worst load slew 96.2 ps at SS, 1 drivers sized up
  clock leaves: sizing round 3, worst load slew 96.2 ps at SS, 0 drivers sized up

Five clock nets had loads over 60 ps at SS on ``close-b``'s sign-off
parasitics. Their wires, read from the routed database:

===========================================  ========  =====  ================  ===========
Net (driver)                                 Worst SS  Loads  Wire              Span
===========================================  ========  =====  ================  ===========
``clknet_split_13`` (BUFx16f)                98.9 ps   4      182 um, 80% M6-7  77 x 18 um
warp ``g_buffer[0].g_word[2]`` root (x16f)   96.8 ps   8      191 um, 98% M6-7  81 x 21 um
warp ``g_buffer[1].g_word[0]`` root (x16f)   90.1 ps   8      200 um, 66% M6-7  79 x 23 um
window ``g_entry[1]`` leaf 7 (BUFx8)         73.8 ps   16     98 um, M2-M6      44 x 10 um
``clknet_split_18`` (BUFx16f)                68.1 ps   5      135 um, 70% M4    112 x 6 um
===========================================  ========  =====  ================  ===========

The three warp nets are set by their wires, not by their drivers: about
190 um of wire, mostly on the trunk layers, behind a BUFx16f; a BUFx24 takes
the worst only from 98.9 to 96.2 ps. They need a repeater half way, which
the tree stage's span split (leaf nets only, split by distance from the
driver) does not give them. ``clknet_split_18`` shows the same split's
weakness on a leaf: one register of the entry (``field_q[0]``) stands 86 um
west of the other four, and the split buffer sits between them. A split
that groups the loads by place, and that applies to trunk nets too, is the
next step; it changes the tree stage, so it needs a new detailed route.

Repair stage
------------

The repair session, on ``close-b``'s routed wires and their extraction::

  eco: before repair max/slow worst slack -10.6 ps at u_est.u_sad.g_next[4].row_q[27]$_DFF_P_/D
  eco: before repair min/fast worst slack -13.1 ps at u_axi_rd.g_slot[0].word[237]$_DFF_P_/SI
  eco: before repair min/slow worst slack -13.4 ps at u_axi_rd.g_slot[0].word[237]$_DFF_P_/SI
  eco: 133 cells added, 27 resized or moved, 0 removed
  eco: nets of 783 cells beside the changed ones routed again
  eco: 1 nets listed in flow/eco_nets.txt routed again
  eco: wires of 1932 nets removed

It took 6 minutes at 12 threads. The routing sessions, at 12 threads:

=======  ==========================  ===========  ===========================
Session  Start                       Time         End
=======  ==========================  ===========  ===========================
1        repaired database, 2,065    21 min       DRT-1231 on
         nets                                     ``u_axi_rd.rdata_in[73]``/SE
                                                  in the first pass (4,324
                                                  violations at 70%)
2        repaired database, 2,069    51 min       2 violations after 24
         nets (that register's 4                  passes: 7784, 497, 232, 10,
         added)                                   3, ... 3, 2
3        session 2's wires, the 4    42 min       0 violations after 2
         nets of the 2 violations                 passes (20, 0)
=======  ==========================  ===========  ===========================

The stop in session 1 is the one ``close-b``'s repair met at the same pin.
Session 3 is the new way: it starts from the routed database that session 2
wrote and routes only the four nets named in its violation report
(``_019657_``, ``net21393``, ``_063573_``, ``net21355``), so the repair
ends at 0 router violations. Its first two passes still take 18 and 15
minutes, since each pass walks every tile of the block, and the session
reaches 31.8 GB. The whole stage took 2 h 0 min, against about 1 h 35 min
for a detailed route of the block from its global route.

The routing session's closing lines (``eco: after repair``, setup +140.4 ps
at SS, hold -24.2 ps at FF) are wrong: they time the database right after
``extract_parasitics``, which does not annotate the timer, so they show the
wires without their parasitics. The routed slacks on the stage's own
extraction come from ``flow/report_eco.tcl`` (``make report-eco``), run on
the same database afterwards::

  eco: routed, extracted max/slow worst slack 5.4 ps at u_est.u_window.g_bank[7].u_fwd.u_macro/wd_in[54]
  eco: routed, extracted min/fast worst slack 3.8 ps at u_est.u_window.g_entry[1].data_q[18]$_DFF_P_/SI
  eco: routed, extracted min/slow worst slack 22.1 ps at u_axi_rd.g_slot[0].word[122]$_DFF_P_/D

They equal sign-off's to the tenth of a picosecond. The wrong lines stay in
``flow/eco_route.tcl`` for now: removing them changes the stage's inputs,
and make would then route the repair again.

Sign-off
--------

``make signoff`` went on from the repair stage: fill (109,510 filler cells),
the GDS, the sign-off command and the project's checks. The verdict, with
the pending list of ``c21abd8``::

  SIGNOFF FAIL mce (not signed off): 25 passed; failed: routing, slack; open: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

Routing and slack failed only because their pending rows had nothing left
to hold (``nothing fails under the pending row ...: remove the row``); the
rows are removed. What is left is one register clock pin and the record:

=========================================  ==============  ==============
Figure (sign-off)                          close-b         close-c
=========================================  ==============  ==============
Setup, SS                                  -10.6 ps        +5.4 ps
Hold, FF                                   -11.5 ps        +3.8 ps
Hold, TT                                   -10.0 ps        +10.5 ps
Hold, SS                                   -5.1 ps         +22.1 ps
Register clock pin slew, TT                62.6 ps (4)     67.8 ps (1)
Clock skew (sign-off's figure)             n/a             73.8 ps
Port registers' arrival from the mean      35.1 ps         32.8 ps
Router rule misses in sign-off             1               0
Data pins over 150 ps                      0               0
DRC, LVS                                   pass, pass      pass, pass
Power, workload at TT                      137.15 mW       137.15 mW
IR drop                                    1.45%           1.45%
Cell area                                  12,848 um2      12,858 um2
Wire length                                708,835 um      708,914 um
=========================================  ==============  ==============

The one clock pin over 60 ps at TT, in both modes::

  fail slew/func/TT: 67.788 ps (at most 60), u_est.u_window.g_entry[1].field_q[0]$_DFF_P_/CLK; 1 of 14380 pins over

That register stands at (52.8, 82.9) um, 81 um west of its driver
``clkbuf_split_18`` (now a BUFx24) and of the four other registers of that
net near x = 164 um; about 95 um of the net's 130 um of wire are on M4. The
span split of the tree stage took the farther half of the loads by distance
from the driver, and that half mixed this register with the group. The
sizing step made the driver larger, and routing the net again moved its
wire, so the pin went from 62.6 to 67.8 ps. The cure is a repeater half way
along that wire.

The project's checks on the same layout: scan shift 32 of 32 chains, four
states after reset 14 of 14, SLVT 4.45%, utilization 56.21% at the floorplan
and 60.23% routed, outline and floorplan pass. The clock slew check fails
only at that pin (71.7 ps at SS, 67.8 TT, 66.5 FF): the warp trunk buffer
inputs that read up to 98.9 ps in ``close-b`` are under 70 ps with their
BUFx24 drivers and rerouted nets. The clock layer check fails on 1,528
shapes (131 trunk, 48 leaf nets), against 1,344 in ``close-b``.

The picture ``route_close_c.png`` shows the cells of the routed layout
(``flow/picture.tcl`` on ``6_final.odb``, ``flow/picture.py``).
