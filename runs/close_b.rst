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
