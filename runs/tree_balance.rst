Clock tree balance (runs tree-a to tree-g, close-a)
===================================================

The tree of run ``clean-a`` had 174 ps of skew at SS, and the tree stage
added 6,498 hold buffers. Every run here starts from the placement of
``clean-a`` (``3_place.odb``) and is judged at the tree stage on placement
parasitics at SS, with ``flow/report_clock_tree.tcl`` (``make report-tree``),
which groups the clock arrival of every register by the clock gate above it.

Cause
-----

Run ``tree-a`` is the tree of ``grt-l3-d`` (no dummy loads). Its report
splits the spread by subtree::

  class                      pins   min_ps  mean_ps   max_ps spread_ps
  axi read gates             1124    367.7    386.0    419.3     51.6
  axi write gates             673    325.6    375.9    448.0    122.4
  other gates               11090    343.5    394.1    467.1    123.7
  sram                         22    340.3    378.9    435.4     95.2
  ungated clk                 817    379.7    419.9    480.2    100.4
  clk registers outside the SRAM branches: 13704 pins, 325.6 to 480.2 ps, spread 154.6 ps

Three causes were found in the tree builder's log and in this report.

- The builder takes the 136 clock gates on ``clk`` for macros and builds a
  separate tree for them, clustered four to a buffer with a cluster diameter
  of 168 um (``CTS-0029 Macro sinks will be clustered in groups of up to 4
  and with maximum cluster diameter of 168.0 um``). The gates' own clock pins
  then arrive between 205 and 402 ps.
- The builder matches that tree's latency against the 817 ungated registers
  with delay buffers (``delaybuf_*``, 13 to 14 buffers deep), using the
  ICGx1 gates it was given. ``flow/cts.tcl`` sized the gates to ICGx4 only
  afterwards, which made every gated subtree earlier than the ungated
  registers.
- The later steps of the tree stage (leaf buffers moved to their sinks,
  drivers sized, long nets split with a BUFx16f on half their loads) change
  arrivals by up to a buffer's delay, and nothing balanced the tree again.

Fix
---

- Gates sized to ICGx4 before the build.
- ``-macro_clustering_size 2 -macro_clustering_max_diameter 20``.
- ``balance_clock_tree`` (``flow/clock_leaves.tcl``) as the last step that
  changes the tree: the target is the 95th percentile of the register
  groups' mean arrivals (a group is the registers of one net), each tree
  cell gets BUFx2 delay cells on its clock input for the least delay that
  every group below it lacks (20 ps a cell), and registers that share a net
  with tree cells get a chain of their own. SRAM clock buffers keep their
  nets. Four rounds, re-timed each round.
- Scan chains in clock-tree order (``flow/scan_reorder.tcl``), below.

Variants, tree stage
--------------------

======== ========================================= ============ ============ ==========
Run      Tree                                      clk arrival  Skew at SS   Hold
                                                   at SS (ps)   (ps)         buffers
======== ========================================= ============ ============ ==========
tree-a   as ``grt-l3-d``                           325.6-480.2  154.6        6,069
tree-b   gates sized before the build              321.1-480.2  159.1        6,779
tree-c   and gate clusters of at most 40 um        334.2-480.2  146.0        5,777
tree-d   and gate clusters of 2 within 20 um       310.7-461.1  150.4        5,499
tree-e   and one delay cell a round on each early  stopped      stopped      -
         leaf driver (percentile 95 and 85)
tree-f   tree-d and ``balance_clock_tree`` (95)    396.5-459.3  62.8         7,378
tree-g   the same at the 85th percentile           376.4-462.4  85.9         6,667
close-a  tree-f with the chains in tree order      395.9-456.7  60.8         1,720
======== ========================================= ============ ============ ==========

Tree-e added a delay cell to every leaf driver earlier than the target each
round. Its target rose each round (395.7 to 415.4 ps) and so did the latest
group (408.1 to 444.4 ps), as delay cells in front of drivers that also feed
other tree cells delayed those too; after four rounds it had added 3,417
cells and was stopped. ``balance_clock_tree`` fixes the target in the first
round and puts one chain where a whole subtree needs it: 591 cells in
``close-a``, group means from 277.1-408.1 ps to 373.6-406.9 ps.

Hold buffers and scan chains
----------------------------

The balanced tree of ``tree-f`` needed more hold buffers than the unbalanced
one. Classed by where each chain of hold buffers ends (a scratch count, not a
flow script): 6,163 of its 7,378 sat in front of scan-in pins, against 4,187
in ``tree-d``. The scan-in paths have no logic, so their hold slack is the
flop's clock-to-output (about 30 ps at FF) less the hold uncertainty (10 ps),
the library hold time and the derated part of the two clock paths that they
do not share. The chains had been ordered by falling clock arrival in 10 ps
buckets, which over a spread-out tree made each shift step run to a flop
clocked earlier. Over a balanced tree the same order joins flops of distant
subtrees with nearly equal arrivals, and the 5% derates on their unshared
clock paths (about 200 ps at FF) turned those steps negative: 3,551 scan-in
pins missed hold before repair on the ``tree-f`` database, the worst by
43.8 ps.

The chains now keep the flops of one leaf net together, by falling arrival,
and take the leaf nets in depth-first order of the tree, so that neighbours
share most of their clock path. On the same database that left 141 scan-in
pins short of hold before repair (worst -42.4 ps), for 28% more scan wire
by cell distance (81.1 to 104.2 mm).

Hold buffers at the tree stage by class (``make report-hold-buffers``, which
follows each chain of hold buffers to its ends and back to its source):

=================================== ========= ========= ==========================================
Class                               clean-a   close-a   Cause
=================================== ========= ========= ==========================================
scan links (to a scan-in pin)       4,145     284       unshared clock paths between neighbours
SRAM inputs                         458       286       the view's 50 ps hold at every corner
input ports                         1,090     585       port registers later than the mean
                                                        arrival that the input budget counts from
                                                        (545 of them on ``m_axi_rdata``)
register to register                805       565       skew and short paths
All                                 6,498     1,720
=================================== ========= ========= ==========================================

The tree-stage counts of ``tree-a`` to ``tree-g`` above were read from the
repair log. The scan-link figures of ``tree-d`` and ``tree-f`` (4,187 and
6,163) come from a scratch count that classed a chain by its last load, not
from the flow's report.

The SRAM branches of ``close-a`` arrive from 336.0 to 428.6 ps, against
395.9 to 456.7 ps at the registers.

Not checked here
----------------

These figures use placement parasitics. Global route, detailed route and
sign-off figures of the same tree are in the closing run's record.
