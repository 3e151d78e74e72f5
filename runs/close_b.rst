Run close-b: tree-ordered scan chains, split leaves, and the repair stage in the chain
======================================================================================

Run ``close-b`` is ``make build/flow/lanes3/5_2_route.odb`` from commit
``aded5ad``, then ``make signoff`` from the commit named below, in the build
cache of run ``close-a``. The cache held ``close-a``'s stages up to placement,
whose inputs had not changed, so the run starts at the tree stage. Against
``close-a`` the tree stage orders the scan chains along the tree, moves the
scan output buffers beside their pins and splits every leaf net whose loads
span more than 60 um. The figures are the flow's own reports unless sign-off
is named.

Tree stage and global route
---------------------------

=========================================  ==============  ==============
Figure                                     close-a         close-b
=========================================  ==============  ==============
Leaf nets split for span (tree stage)      17              33
Clock buffers                              2,197           2,333
clk registers outside SRAM branches, SS    395.9-456.7 ps  395.8-460.1 ps
Spread of those arrivals                   60.8 ps         64.3 ps
Hold buffers, tree stage                   1,720           1,790
Setup, SS, tree stage                      +3.6 ps         +3.7 ps
Hold, FF, tree stage                       +2.8 ps         +2.8 ps
Setup, SS, global route                    +9.6 ps         -3.2 ps
Hold, FF, global route                     +5.0 ps         -5.7 ps
Hold buffers in all, global route          2,179           2,438
Data pins over the slew limit, global      2               0
Overflow                                   0               0
=========================================  ==============  ==============

The arrivals are ``make report-tree`` on the tree stage's database with
placement parasitics. At global route one setup endpoint misses
(``u_est.u_sad.g_next[4].row_q[27]``, TNS -3.2 ps) and the worst hold is a
scan input (``u_wrp.u_seq.buffer_word[182]``/SI, FF); both are left to the
repair stage on the routed wires. The global-route stage's own report file
was left empty: the stage's log ends after the report's first line, though
the stage wrote its database and make went on. The figures above come from
``flow/report_route.tcl`` run again in a session of its own on that
database. The cause of the short report was not found.

Repair stage: run eco-g
-----------------------

Runs ``eco-e`` and ``eco-f`` (``close_a.rst``) stopped with DRT-1231 on
``u_wrp.u_seq.g_layout[5].entry[3]``/SE, a pin of the scan-enable net
``scan_enable_tree_0_605_net``. A copy of the stage that stopped after
legalisation showed no new or moved cell within 2 um of that register: its
neighbours are all unchanged, and the pin had a preferred access point in
the database before routing. The router's own pin access found access for
every pin (``#stdCellPinNoAp = 0``); the stop comes later, in the router's
first pass, on a net that kept its wires and lost its guides.

The stage is now two sessions. ``flow/eco.tcl`` repairs, legalises, removes
the wires of the touched nets and of the cells that abut a changed cell
(0.2 um reach, in place of 2 um), runs the incremental global route and
writes ``5_3_eco_guided.odb`` with the list of the touched nets.
``flow/eco_route.py`` runs the routing session ``flow/eco_route.tcl`` and, if
the router stops with DRT-1231, names the pin's cell in
``5_3_eco_extra.txt``; the nets of that cell lose their wires and are routed
again on their guides from the first route, and the session is repeated, up
to four times. Any other failure ends the stage.

Run ``eco-g`` ran this on the detailed route of ``close-a``:

=========================================  ==============  ==============
Figure                                     eco-f           eco-g
=========================================  ==============  ==============
Cells added, resized                       72, 2           72, 2
Cells beside them whose nets reroute       5,066           353
Nets that lost their wires                 7,902           947
Routing session 1                          DRT-1231        DRT-1231
Routing session 2 (cell's 5 nets added)    n/a             past 50% of
                                                           pass 0, 1,137
                                                           violations
=========================================  ==============  ==============

The second session passed the batch in which every earlier attempt had
stopped and was then stopped itself, to free its 28 GB for the detailed
route of ``close-b``. The repair session took 6 minutes and each routing
session about 11 minutes of pin access before its first pass.

Clock nets routed first: run clkfirst-a
---------------------------------------

A third way to hold the clock nets to their layers is to route them before
the signal nets, while the tracks near their pins are free. Run
``clkfirst-a`` tried the first half on the global route of ``close-a``: every
net that is not a clock net was marked special and its guides set aside, so
that the router routed the 2,447 clock nets alone. The router reads the
guides of special nets too (DRT-0218 on the first try, with the guides
left), so they have to be taken off. In the first pass the clock nets alone
gave 1,151 violations at 30% and 2,200 at 60%, and took 20 GB at 4 threads,
13.5 minutes to 60%. The run was stopped there for the repair-stage test;
the signal route after it was not tried, so this attempt is not finished and
the clock layer target stays open.

Repair stage in close-b
-----------------------

The routed wires of ``close-b`` miss on their own extraction (the repair
stage's first report)::

  eco: before repair max/slow worst slack -10.6 ps at u_est.u_sad.g_next[4].row_q[27]$_DFF_P_/D
  eco: before repair min/fast worst slack -13.1 ps at u_axi_rd.g_slot[0].word[237]$_DFF_P_/SI
  eco: before repair min/slow worst slack -13.4 ps at u_axi_rd.g_slot[0].word[237]$_DFF_P_/SI

No data pin was over its slew limit there. The repair (10% slew margin, 5 ps
setup and hold margins) buffered 8 nets, resized 23 cells for 14 setup
endpoints (22 of them to a faster threshold flavour) and put 124 hold buffers
on 126 endpoints: 131 cells added and 22 changed. With the 739 abutting
cells, 1,792 nets lost their wires.

The first routing session stopped at 60 to 70% of its first pass with
DRT-1231 on ``u_axi_rd.rdata_in[73]``/SE, again the scan-enable pin of a
register whose nets were not touched. The second, with that register's nets
routed again, went through all 64 passes in 1 h 05 min at 8 threads::

  violations after each pass: 7150, 411, 193, 13, 3, 3, 3, 3, 3, 2, 2, ... 1

and ended with one M2 short at (169.303, 55.656) between ``net21392``, a
rerouted net, and ``net11713``, a net that kept its wires and had no guides.
The stage failed its check (``FAIL: the router ends with no violations
(1)``) and wrote no database, so make stopped before fill.

The routing session now also reads the router's violation report when it
ends with violations: each violation's nets that kept their wires are
routed again on their guides in the next session (``5_3_eco_extra_nets.txt``).
A violation in the report without a ``srcs`` line fails the stage; that
parse was seen to reject such a report.

Sign-off without the repair stage
---------------------------------

With the repair stage stopped, ``close-b`` was filled straight from its
detailed route and signed off: ``make signoff FINAL_FROM=5_2_route`` from
commit ``d516620`` in the same cache (the pending list of that commit).
The verdict::

  SIGNOFF FAIL mce (not signed off): 23 passed; failed: routing, slack, electrical; open: clocks, record

=========================================  ==============  ==============
Figure (sign-off)                          close-a         close-b
=========================================  ==============  ==============
Setup, SS                                  +1.1 ps         -10.6 ps
Hold, FF                                   +0.4 ps         -11.5 ps
Data pins over 150 ps                      3 (160.4 ps)    0
Register clock pin slew, TT                118.5 ps        62.6 ps
Port registers' arrival from the mean      met             35.1 ps
Router rule misses in sign-off             0               1
Power, workload at TT                      137.05 mW       137.15 mW
IR drop                                    1.44%           1.45%
Cell area                                  12,798 um2      12,848 um2
Wire length                                702,070 um      708,835 um
=========================================  ==============  ==============

The electrical check failed only because its pending row had nothing left
to hold: no data pin misses, so the row is removed. The data slew fix
(scan output buffers at their pins) therefore holds on the routed wires.
The leaf split took the register clock pin slew from 118.5 to 62.6 ps at
TT; the four pins over 60 ps are again on the window entry registers
(``u_est.u_window.g_entry[1].field_q[0]`` worst). The setup and hold misses
are the ones the repair stage found and repaired on its own extraction.
The routing check found one M2 corner spacing on
``scan_enable_tree_0_445_net`` at (123.975, 59.337) um, which the detailed
router's own check had not reported. Each miss is listed in
``signoff/pending``.

The project's checks on the same layout: scan shift 32 of 32 chains, four
states after reset 14 of 14, SLVT 4.43%, utilization 56.21% at the
floorplan and 60.20% routed, outline and floorplan pass. The clock slew
check fails at 98.9 ps at SS on 12 tree pins (9 buffer inputs below the
warp buffer-word clock gates and on BUFx2 delay-cell outputs, 3 window entry
register clock pins at 73.8 ps), and the clock layer check on 1,344 shapes
(130 trunk, 44 leaf nets).

Run eco-h
---------

``eco-h`` ran the routing session of commit ``7c210c0`` once on
``close-b``'s repaired database, with the register of the DRT-1231 stop and
``net11713``, the net that kept its wires in the last violation, routed
again (1,928 nets). It passed the batch of the DRT-1231 stop (3,905
violations at 70% of its first pass) and was then killed by the memory
limit beside the sign-off run (28.5 GB). It wrote no database.

A second try of ``eco-h`` (same inputs, 8 threads, nothing beside it) passed
the DRT-1231 batch and went on: violations after each pass 7068, 430, 197,
7, 2, and still 2 after pass 16, when this record was written. It then
reached one violation at pass 23 and ended with the session that ran it,
during pass 24; it wrote no database.
