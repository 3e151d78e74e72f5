make signoff from a clean checkout
==================================

Run ``clean-a`` is ``make signoff`` in a fresh clone of commit ``a628ead``
with an empty home folder and an empty ``build/``, at the default 8 threads
(``NUM_CORES``) and 8 sign-off jobs. It rebuilt every result: the graded
libraries, synthesis, floorplan, placement with scan, the clock tree, global
and detailed routing, fill and GDS, then ran the whole ``signoff run`` in
both modes at every corner and the project's own simulations and checks. It
started at 13:23, wrote the GDS at 16:18, and ended at 17:27 (4 h 04 min),
the sign-off run itself taking 55 minutes with the RTL comparison (3,284 s)
the longest check. ``make signoff`` exits with an error, as it must while a
check fails.

Changes since the routed layout of ``signoff-drt``
--------------------------------------------------

- The stacked banks of each window group stand 2.16 um apart
  (``flow/macros.tcl``); with no gap, the router left 12 M4 spacing misses.
- After the tree is built, clock drivers are sized up and long clock nets
  split until every clock load sees at most 55 ps at SS on placement
  parasitics (``flow/clock_leaves.tcl``). In this run, three sizing rounds
  left 112.8 ps, 16 nets were split, and the worst then stood at 54.7 ps.
- Global-route repair keeps wider margins (slew 25%, capacitance 20%, setup
  20 ps), takes the AXI inputs' early arrival 12 ps before the budget for its
  hold repair only, and repairs slew once more after the hold repair.
- The repair stage on the routed wires is no longer in make's chain; 6_final
  fills the detailed route.

Stages
------

==================  ===================================================
Stage               Result
==================  ===================================================
Synthesis           77,806 instances, 14,380 flops (as ``synth-l3-b``)
Floorplan           core 242.190 x 161.460 um; instances fill 56.02% of it
Placement           setup +23.6 ps at SS, hold -17.6 ps at FF (SRAM write
                    data, left to the tree), 11,936.4 um2, 57.87%
Clock tree          1,567 clock buffers, 6,498 hold buffers, setup -0.3 ps,
                    hold -1.4 ps at FF, SRAM input hold +3.8 ps at FF;
                    insertion 250 to 424 ps at SS (skew 174 ps), 153 to
                    264 ps at FF
Global route        0 overflow, 8,577 hold buffers in all, setup +5.3 ps,
                    hold -4.4 ps at FF on a scan-in pin after the last slew
                    repair, 7 slew misses on its parasitics, 93,044 cells,
                    41 minutes
Detailed route      31,740 violations after pass 0, then 5,816, 3,844, 559,
                    260, and 0 after pass 12; 715,972 um of wire; 1 h 51 min
                    at 8 threads, 31.7 GB peak
==================  ===================================================

Whole sign-off
--------------

The verdict was ``SIGNOFF FAIL mce (not signed off): 22 passed; failed:
routing, clocks; open: slack, electrical, goals, record``. Lock, frozen,
antenna, rebuilt, levels and faults had nothing to judge (the lock is
compared only where the locked files are at hand).

==============  ========  =====================================================
Check           Result    Note
==============  ========  =====================================================
slack           open      setup -4.6 ps at SS in func (2 endpoints, window-bank
                          SRAM write data); hold -12.0 ps at FF (26 endpoints)
                          and -5.3 ps at TT (5) on scan-in pins of the window
                          banks' read registers, in both modes; SS hold met
electrical      open      3 pins over 150 ps at SS (worst 166.5 ps), 1 at TT
                          and FF (``scan_out[29]``, 157.0 and 154.4 ps)
clocks          fail      register clock pin slew 120.5 ps at TT against 60 ps
                          (6 pins, AXI read slots); AXI port registers' clock
                          arrival up to 80.5 ps from the mean at SS against
                          50 ps (269 of 710), 61.5 ps at TT, 52.4 ps at FF
routing         fail      0 opens, 0 shorts, 0 rule violations; failed only on
                          the pending row of the 12 spacing misses, which no
                          longer occur (row removed)
drc             pass      85 of 425 windows; 52,771 markers in 18 rules that
                          the tool does not judge
lvs             pass      metal and vias traced to the cells' pins
ir              pass      1.41% on VDD, 1.22% on VSS (limit 2%)
power           pass      137.19 mW on the workload at TT
rtl             pass      7 of 7 items, the routed netlist against the RTL
gatesim         pass      22 of 22
mutants         pass      29 of 30, 17 of 20
coverage        pass      99.7% lines, 99.5% branches
goals, record   open      as listed in ``signoff/pending``
==============  ========  =====================================================

With the pending list brought up to date, ``signoff run --only
clocks,slack,electrical`` on the same build (its own ``--out``) read all three
checks as OPEN: every miss of this run is on the list.

Sign-off's own figures: 93,107 placed cells, 13,337.3 um2 of cells, 61.95%
utilization, 715,973 um of wire (M6 120,256 um, M7 15,976 um).

The project's checks that ``make signoff`` runs after the command:

==========================  ========  ===========================================
Check                       Result    Figure
==========================  ========  ===========================================
scan-shift simulation       pass      32 of 32 chains
four-state simulation       pass      14 of 14 control outputs known
clock slew, both modes      fail      141.3 ps at SS at
                                      ``clkbuf_leaf_9_u_axi_rd.g_slot[2].slot_clk/A``,
                                      26 pins over 70 ps (17 at TT, 16 at FF)
clock routing layers        fail      1,632 shapes on 113 trunk and 64 leaf nets
                                      off their layers; nothing above M7
SLVT share                  pass      4.42%
utilization                 pass      56.21% at the floorplan, 61.46% routed
outline and floorplan       pass      3:2, pins, macros, chains
==========================  ========  ===========================================

Reading
-------

The gap between the banks removed the 12 spacing misses, and the router
reached 0 violations. Setup, hold and data slew are within a few picoseconds
of their limits. The new misses are in the clock tree of the AXI read slots:
the nets between the gated subtrees' first and leaf buffers carry
``clkload`` inverters, the tree builder's dummy loads. The global router takes
a net that drives anything but buffers for a leaf and gives it the signal
layers, so these trunk nets were routed on M2 to M5. On the sign-off
parasitics ``clknet_1_1__leaf_u_axi_rd.g_slot[2].slot_clk`` runs 73 um on M4
and 107 um on M5 (guides on M1 to M5 only) and its loads see 141 ps at SS,
against 55 ps that the tree stage estimated for M5-class wire. The slower
AXI subtrees also spread the port registers' clock arrival past the 50 ps
port budget.

The hold misses are on chain links into scan-in pins. The global-route
stage's last slew repair runs after its hold repair, and the stage's own
report already read -4.4 ps at FF on one of these pins; a hold repair after
the last slew repair is the likely remedy, not yet tried. ``scan_out[29]`` is driven through about
150 um of wire from the last buffer of its chain to its pin.

Global route without dummy loads (run grt-l3-d)
-----------------------------------------------

Run ``grt-l3-d`` rebuilt the tree and global route from the placement of
``clean-a`` with ``-dont_use_dummy_load`` added to the tree builder, at 3
threads in a separate folder (not through make). The upper net of the AXI
read slot 2 that ``clean-a`` routed on M4-M5 now has 51 guides on M6 and 19
on M7 (none on M6-M7 before); the tree's skew stayed at 175 ps at SS.

=====================  =============  =============
Figure                 ``clean-a``    ``grt-l3-d``
=====================  =============  =============
Hold buffers, tree     6,498          6,069
Hold buffers, all      8,577          7,204
Setup at global route  +5.3 ps        +17.4 ps
Hold at FF, global     -4.4 ps        +0.7 ps
route
Slew misses, global    7              14
route parasitics
=====================  =============  =============

The flow now builds the tree without dummy loads (``flow/cts.tcl``). The
detailed route, fill and sign-off of this database were started after
``clean-a`` and had not finished when this record was written.

Repair stage (run eco-a)
------------------------

The repair stage, changed to route the whole block afresh after its repairs
(``flow/eco.tcl``), was started on a copy of the ``clean-a`` detailed route
beside the sign-off run. On its own extraction it read setup -9.8 ps
(sign-off: -4.6 ps), hold -12.0 ps at FF (sign-off: -12.0 ps) and the same 3
slew misses. It sized clock drivers up 22 times in two rounds, split 13 clock
nets, added 882 hold buffers and 920 cells in all, and its new global route
had no overflow. Its detailed
route was stopped at 90% of its first pass (17,551 violations, a normal
count, against 1.2 million in run ``eco-l3-b``) to free the memory for the
detailed route of ``grt-l3-d``. It wrote no database.

Clock nets into clock gates, read again
---------------------------------------

The routing layer check of this run took every net that reached a clock
gate for a leaf. A leaf net is one that drives a register, SRAM or latch
clock pin, so a net into clock gates alone is trunk and keeps to M6-M7 apart
from pin access. A net that drives such a clock pin stays a leaf when it also
feeds clock gates or buffers. The corrected ``flow/check_routing_layers.tcl``
was run on the final database of ``clean-a`` afterwards, outside make:

=============================  ============  ============
Figure                         as run        leaf rule
=============================  ============  ============
Trunk nets                     470           541
Leaf nets                      1,342         1,271
Nets into clock gates          not counted   71, all trunk
Trunk nets off M6-M7           113           174
Leaf nets off M2-M5            64            53
Shapes out of place            1,632         2,099
=============================  ============  ============

61 of the 71 nets into clock gates have wires on M2-M5 away from their pins
(626 shapes). Eleven of them had been leaf misses for their M6-M7 wires (159
shapes), which the trunk allows. No net of this layout feeds a clock gate
and a register clock pin together. ``make checks-broken`` on a copy of this
database now also adds an M4 wire to ``clknet_leaf_3_clk``, the net into the
most clock gates (4) and into nothing else, 134 um from its pins. The check
lists that wire as a trunk shape, while the check as run counted the net as a
leaf and passed it.

Hold buffers by class
---------------------

``make report-hold-buffers`` follows the chain of each ``hold*`` buffer
through buffers and inverters to its ends and back to its source. A chain
into a scan-in pin is a scan link, one into an SRAM input an SRAM input, one
from an input port other than ``scan_in`` an input port, and any other a
register path. A buffer whose ends fall in several classes is counted once,
in that order (635 at global route, all of them register ends together with
scan or SRAM ends). On the databases of ``clean-a``:

==============================  ==========  ============  ==========
Class                           tree stage  global route  final
==============================  ==========  ============  ==========
Scan link                       4,145       5,059         5,059
SRAM input                      458         469           469
Input port                      1,090       1,859         1,859
Register                        805         1,190         1,190
Unknown                         0           0             0
Total                           6,498       8,577         8,577
==============================  ==========  ============  ==========

The global-route stage added 2,079 hold buffers, 914 of them on scan links
and 769 on input ports, where its hold repair takes the AXI inputs 12 ps
early. Of the input-port buffers at global route, 1,763 start at
``m_axi_rdata`` and 5 at APB ports (``pwdata``, ``psel``). One buffer in a
hold chain, ``place14862``, drives nothing from global route on. A class
names where a chain ends, not the endpoint whose hold it was inserted for,
and logic beyond the first gate is not followed.
