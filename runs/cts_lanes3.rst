Clock tree at three lanes
=========================

Runs ``cts-l3-a`` to ``cts-l3`` build the tree on the database of run
``place-l3`` (rebuilt from ``3_2_scan`` after the scan-enable nets were
renamed, with the same placement figures). The tree is built by
``flow/cts.tcl`` (stage ``4_1_tree``) and repaired by ``flow/cts_repair.tcl``
(stage ``4_cts``), both at 8 threads. Clock figures are from
``report_clock_latency`` on placement parasitics.

The builder sorts the sinks of ``clk`` into a tree for the 136 clock gates and
one for the 831 ungated flops, and builds a subtree under each gate. The SRAM
clock pins are taken off before it runs, so that the macros are not put on a
tree of their own, and are hung back afterwards, each through a ``BUFx4``
beside its clock pin.

SRAM clock source
-----------------

In run ``cts-l3-a`` each SRAM buffer was fed from the net above the nearest
ungated leaf buffer. There are only 57 such buffers, so the feed wires reached
up to 122 um, and the macros were clocked about 107 ps after the flops that
write them::

    86.2  293.7 ^ sram_clkbuf_1917245/Y (BUFx4_ASAP7_75t_L)
    3.1  296.8 ^ u_wrp.u_slicer.u_turn1.u_macro/clk (fakeram_256x128)
    -121.8   slack (VIOLATED)

Hold repair then stopped at its buffer limit (8,937 buffers, RSZ-0060). In run
``cts-l3-b`` each buffer is fed from the clock net of the nearest clock gate on
``clk`` (4 to 38 um away), which clocks the macro about one gated subtree ahead
of its flops, as the plan asks. The SRAM inputs then need no hold buffers of
their own (worst SRAM input hold at FF +2.6 ps after repair).

Chain order
-----------

The chains were stitched by place before the tree. Behind 136 gates the flop
arrivals at FF spread from 158 to 258 ps, and with the scan enable free (as the
flow times it, so that shift paths are repaired) 4,848 endpoints missed hold,
most of them shift steps from an early flop to a later one. ``scan_reorder.tcl``
keeps each chain's flops and orders them by falling clock arrival at FF in
10 ps bands (a serpentine in each band), with both ends on flops clocked near
the mean, as the port budgets assume. The misses fell to 3,138::

    before: hold violators 4848 tns -57710.5
    after: hold violators 3138 tns -24551.4

Delay buffers ahead of the early gates (up to the arrival of the 90th
percentile flop) were tried on a copy and dropped: hold misses rose to 3,470
with the old chain order and 4,268 with the chains reordered again.

Result
------

==========================  ================  ==============================
Figure                      ``cts-l3``        Note
==========================  ================  ==============================
Clock buffers               1,588             22 of them for the SRAMs
Insertion delay, FF         158 to 258 ps     ``clk``, rise
Insertion delay, SS         268 to 423 ps     ``clk``, rise
Skew, SS                    155 ps            across all gated subtrees
Hold buffers                6,779             5,212 endpoints repaired
Setup, SS                   +3.1 ps           TNS 0
Hold, FF                    -4.2 ps           inside the 5 ps repair margin
SRAM input hold, FF         +2.6 ps
Cells                       89,516            SLVT 4.4%
==========================  ================  ==============================

The skew is the weak point of the tree. It costs most of the 6,779 hold
buffers and most of the setup margin that placement had (+81 ps with ideal
clocks). The gated subtrees are balanced only coarsely by the builder
(group means from 162 to 211 ps at FF), and the 831 ungated flops alone spread
over 50 ps. Better balancing is open.
