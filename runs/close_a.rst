Run close-a: the balanced tree through routing and sign-off
===========================================================

Run ``close-a`` is ``make route`` from commit ``657f57b``, then ``make signoff
FINAL_FROM=5_2_route``, in a build cache that held the results of run
``clean-a`` up to placement, so it starts at the tree stage. The tree stage is
described in ``tree_balance.rst``. The figures below are the flow's own
reports unless sign-off is named.

Global route
------------

===================================  ==============  ==============
Figure                               clean-a         close-a
===================================  ==============  ==============
Setup, SS                            +5.3 ps         +9.6 ps
Hold, FF                             -4.4 ps         +5.0 ps
Hold endpoints before the repair     1,205           401
Hold buffers in all                  8,577           2,179
Data pins over the slew limit        6               2
Cells                                93,044          86,326
Overflow                             0               0
===================================  ==============  ==============

The two slew misses are ``scan_out[29]`` (196.4 ps) and ``scan_out[24]``
(180.8 ps). All 32 ``scan_out`` pins sit at the middle of the north edge, and
the placer had left the output buffers of these two chains in the east half,
about 150 um from their pins, where the global-route repair did not split the
wire. The tree stage now moves every scan output buffer beside its pin
(commit ``f4cb64e``), which ``close-a`` predates.

The trunk guide step moved 341 guides of 42 trunk nets up to M6-M7 and added
206 guides to join them; the leaf step moved 169 guides of 44 leaf nets down
to M4-M5.

Repair stage on the routed wires
--------------------------------

Runs ``eco-b`` and ``eco-c`` ran the repair stage on the routed database of
``clean-a``. Both repaired on extracted parasitics (470 cells added, 11
resized, the wires of 1,869 nets removed, an incremental global route with no
overflow) and both found 1.29 million violations in the third tenth of the
router's first pass::

  Completing 20% with 0 violations.
  Completing 30% with 1291650 violations.

In ``eco-b`` the router's track assignment took every net of the block
(708,078 wires), since every net still had guides; ``eco-c`` removed the
guides of the unchanged nets first (23,566 wires) and found the same count in
the same batch, so the guides were not the cause. Both ran the extractor in
the same session before routing. On a copy of the ``clean-a`` routed database
the extractor changed the shapes of 5,135 of the first 20,000 nets as read
back through the wire iterator, so the stage now reads a SPEF written by a
session of its own (``flow/extract.tcl``).

Detailed route
--------------

The router ended with no violation after its eighth pass, in 1 h 45 min at 8
threads (29,798 violations after the first pass, against 31,740 in
``clean-a``), with no antenna violation.

Sign-off
--------

``signoff run`` on the filled detailed route, both modes at every corner::

  SIGNOFF FAIL mce (not signed off): 25 passed; failed: slack, clocks; open: electrical, record
  fail pending/setup/func/SS: nothing fails under the pending row mce:slack:setup/func/SS: remove the row
  fail pending/hold/*: nothing fails under the pending row mce:slack:hold/*: remove the row
  fail pending/port_skew/*: nothing fails under the pending row mce:clocks:port_skew/*: remove the row
  fail slew/func/TT: 118.53 ps (at most 60), u_est.u_window.g_entry[1].data_q[125]$_DFF_P_/CLK; 4 of 14380 pins over

Setup, hold and the port registers' clock arrival now pass; the slack check
failed only on its pending rows, which are removed.

===================================  ====================  ====================
Sign-off figure                      clean-a               close-a
===================================  ====================  ====================
Setup, SS (func)                     -4.6 ps, 2 endpoints  +1.1 ps
Hold, FF                             -12.0 ps, 26          +0.4 ps
Hold, TT                             -5.3 ps, 5            +8.1 ps
Port register arrival from the mean  80.5 ps at SS (50)    within 50 ps at every
                                                           corner
Register clock pin slew, TT          120.5 ps, 6 pins      118.5 ps, 4 pins
Data slew over 150 ps, SS            3 pins, 166.5 ps      3 pins, 160.4 ps
Cell area                            13,337 um2            12,798 um2
Wire length                          715,972 um            702,070 um
Power, workload at TT                137.19 mW             137.05 mW
IR drop, VDD and VSS                 1.41%, 1.22%          1.44%, 1.43%
DRC, LVS, routing                    pass                  pass
RTL comparison, equivalence          pass                  pass
===================================  ====================  ====================

The four register clock pins over 60 ps at TT hang on one leaf net,
``clknet_leaf_16_u_est.u_window.g_entry[1].data_clk``: a ``BUFx16f`` drives
ten flops spread over 112 um with about 170 um of wire on M2 to M6. On
placement parasitics the net met the tree stage's 55 ps target, so it was not
split. The tree stage now also splits every leaf net whose loads span more
than 60 um (17 nets on this tree).

The three data pins over the limit are ``scan_out[29]`` and
``scan_out[24]`` (160.4 ps each at SS, the first 155.0 ps at TT and 152.5 ps
at FF) and ``_101045_/B`` (153.5 ps at SS).

Project checks
--------------

``make scan-sim xprop-sim checks`` after the sign-off run, on the same
layout:

======================================  =====================================
Check                                   close-a
======================================  =====================================
Scan shift, every chain                 32 of 32 (24 of 457, 6 of 456,
                                        2 of 338)
Control outputs after reset             14 of 14 known
Clock slew at every tree pin, 70 ps     fail: 123.6 ps at SS, 4 pins (the
                                        leaf net above); 141.3 ps and 26 pins
                                        in ``clean-a``
Clock layers (leaf: drives a register,  fail: 1,253 shapes on 125 trunk and
SRAM or latch clock pin)                49 leaf nets; 2,099 on 174 and 53 in
                                        ``clean-a``
SLVT share                              4.42%
Utilization                             56.21% at the floorplan, 60.08%
                                        routed
Outline, floorplan                      pass
======================================  =====================================

The clock nets are 1,176 trunk and 1,271 leaf nets, 111 of the trunk nets
into clock gates. Of the shapes off their layers, 549 are leaf wires and vias
on M6-M7, and 704 are trunk wires on M2-M5 beyond the 1.5 um of pin access:
283 within 3 um of a pin, 284 within 6 um, 89 within 12 um and 48 farther.
With the guides on the right layers (above), these come from the detailed
router, which leaves a net's guides where it finds the way shorter or
freer.

Repair stage on close-a
-----------------------

Run ``eco-d`` ran the repair stage (commit ``ccfa627``) on the detailed route
of ``close-a`` beside the sign-off run. On its own extraction it read setup
+1.1 ps at SS, hold -3.0 ps at FF (``u_wrp.u_seq.response_beat`` SI) and the
same three slew pins, added 72 cells, resized 2, removed the wires of 258
nets and the guides of 87,881 unchanged nets; the router assigned tracks to
4,866 wires. The kernel stopped it for memory in the router's first pass
(31.2 GB), as the sign-off run held the rest. Run ``eco-e`` repeated it after
the sign-off: its first pass reached 386 violations at half way, then stopped
with ``[ERROR DRT-1231] Pin u_wrp.u_seq.g_layout[5].entry[3]$_DFF_P_/SE does
not have access point``, on a net that the repair had not touched. The new
and moved cells change the pin access of their neighbours, whose nets kept
their wires and lost their guides.

SRAM clocks: setup against hold
-------------------------------

``flow/report_sram_timing.tcl`` on the detailed route of ``close-a`` with the
project's own extraction (``flow/extract.tcl``), worst slack of each group of
macros; the registers' mean clock arrival is 380.4 ps at SS. The SRAM views
are typical only, so these are estimates.

========================  ===============  ==============  ==============  ===============
Memories                  Clock ahead of   Input setup,    Input hold,     Read data
                          the mean, SS     SS              FF              setup, SS
========================  ===============  ==============  ==============  ===============
Window banks, forward     18.0-64.1 ps     +3.9 ps         +17.8 ps        +690.3 ps
Window banks, backward    33.0-49.7 ps     +25.1 ps        +29.1 ps        +658.9 ps
Vector rows               -14.6, 35.6 ps   +357.1 ps       +5.9 ps         +647.1 ps
Corner turn               47.9, 48.9 ps    +499.3 ps       +2.9 ps         +707.6 ps
Source-tile ring          70.1, 71.5 ps    +196.7 ps       +22.7 ps        +718.2 ps
========================  ===============  ==============  ==============  ===============

The early clocks of the forward window banks (up to 64 ps) leave their write
data with less setup slack (+3.9 ps at bank 7) than hold slack (+22.9 ps or
more at every forward bank but bank 1), so the trade there leans toward hold
by about 10 ps; taking the branches of forward banks 3, 5, 6 and 7 (setup
under 15 ps) from a later net would move that slack to setup. The corner-turn and vector-row memories need their early clock
for hold (+2.9 and +5.9 ps) and have setup to spare. Read data has over
640 ps of slack everywhere. Not changed in this run.

With the pending list updated, ``signoff run --only clocks,slack,electrical``
on the same build reads slack PASS, clocks OPEN and electrical OPEN: no miss
outside the list.

Run ``eco-f`` (commit ``35c1272``) routes the nets of every cell within
2 um of a new or moved cell again as well: 5,066 such cells, 7,902 nets
without wires, an incremental global route with no overflow. Its first pass
reached 5,706 violations at half way and stopped with the same
``[ERROR DRT-1231] Pin u_wrp.u_seq.g_layout[5].entry[3]$_DFF_P_/SE does not
have access point``, although that cell's nets were now routed again. So the
pin itself has lost its access, most likely to a new cell legalized against
it; keeping new cells a site away from their neighbours while they are
legalized is the next attempt (not tried).
