First synthesis at four and three lanes
=======================================

The RTL was synthesized through ORFS at the aged SS corner with LVT and SLVT
cells, an empty adder map and ``-noabc`` for the coarse pass (``make synth
LANES=4`` and ``LANES=3``). Both runs took under five minutes. The counts come
from ``flow/report_synth.tcl`` on ``1_2_yosys.v``, with cell areas taken from
the LEF sizes before scan replacement.

=================================  ========  ========
Figure                             LANES=4   LANES=3
=================================  ========  ========
Instances, macros included         85,675    78,184
Instances without buffers, ties    80,020    72,960
Flip-flops                         17,621    16,556
Flip-flops on ``clk``              16,945    15,880
Flip-flops on ``pclk``             676       676
Standard-cell area (um2)           12,066    11,009
Macro area (um2)                   10,694    10,694
SLVT share of cells                15.5%     9.8%
=================================  ========  ========

One lane costs about 7,500 instances, 1,065 flip-flops and 1,060 um2. All of
the flip-flops map to ``DFFHQNx1``. Yosys reports a logic loop through
``entry_write`` in ``mce_window`` during the coarse passes. It comes from the
frontend's read-modify-write of the unpacked array, and the final netlist check
finds no loop.

Findings
--------

The count is well above the planned 50,000 at every accepted lane count, and
the cell area is 1.6 times the 7,500 um2 of the first floorplan estimate. With
scan cells (``SDFHx1`` is 0.073 um2 larger than ``DFFHQNx1``) the core at 56%
grows to about 254 x 169 um at four lanes and 245 x 163 um at three.

The scan plan of 32 chains of at most 500 flops holds 16,000 flops, and with
the ``pclk`` flops on two chains of their own only 15,000 ``clk`` flops fit on
the other 30. Neither lane count fits: four lanes need 34 ``clk`` chains, three
need 32. The chain stitching therefore stops with an error until the limit,
the chain count or the flip-flop count changes.

Later synthesis
---------------

After the lane adder trees were registered every two levels, three lanes give
77,561 instances and 14,394 flip-flops, 13,740 of them on ``clk``. These fit
30 ``clk`` chains of at most 458 and two ``pclk`` chains of 338
(``place_lanes3.rst``).
