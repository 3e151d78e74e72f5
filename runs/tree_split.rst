Runs tree-e to tree-k: a span bound on the clock trunk
======================================================

In run ``clean-b``, a clean rebuild of release 1.0 on another build host,
the project's clock slew check failed at 88.4 ps at SS (limit 70) on the
loads of one trunk net, ``clknet_0_u_wrp.u_seq.g_buffer[0].g_word[2].u_gate.gclk``:
a ``BUFx24`` at (170.7, 50.5) um driving eight clock buffers from x = 121
to 202 um behind a warp clock gate. The tree stage split leaf nets whose
loads spanned more than 60 um and nets over 55 ps at SS on placement
parasitics, and nothing bounded a trunk net's spread. On the routed wires of
run ``rebuild-c`` the same net had read 55.6 ps, the worst of the tree, and
the trunk nets over 100 um read up to that (``make report-tree`` and an own
timing session on ``rebuild-c``'s final database and sign-off's
extraction). On ``rebuild-c``'s tree, 49 trunk nets of four loads or more
spanned over 70 um.

The tree stage (``flow/cts.tcl``, ``flow/clock_leaves.tcl``) now splits
every net of four loads or more that spans over 60 um (leaf) or 70 um
(trunk), in rounds. Each run below rebuilt only the tree stage of the clean
rebuild of release 1.0.1 on its placement (commit ``e7ddff4`` onward,
12 threads, about 5 minutes each), and was judged on placement parasitics at
SS with ``make report-tree`` and a list of every clock net's span and load
slew. Each was stopped once its tree had been read.

========  =========================================  ==================  ===========  ============  =====================
Run       Split of a long net                        Splits by round     Worst load   Register      Left over
                                                                         slew after   arrivals,
                                                                         sizing       spread
========  =========================================  ==================  ===========  ============  =====================
rebuild   leaves only, far half behind a BUFx16f     33                  54.7 ps      64.3 ps       49 trunk nets over
                                                                                                    70 um
tree-e    far half behind a BUFx16f, 3 rounds        57, 33, 16          54.5 ps      97.8 ps       one gate 70 ps late
tree-f    copy of a buffer driver on the far half,   58, 32, 4           77.8 ps      57.0 ps       one 131 um net of
          3 rounds                                                                                  four loads, 73.1 ps
tree-g    as tree-f, nets of two or more loads,      63, 40, 20, 7, 3    119.1 ps     stopped       wires moved up
          5 rounds
tree-h    as tree-f, 5 rounds                        58, 32, 4, 1        110.1 ps     58.3 ps       top register net
                                                                                                    135 um, 99.4 ps
tree-i    copy only where the net above stays        57, 22, 7, 1        54.5 ps      115.1 ps      one gate 70 ps late
          within 70 um, else far half buffered
tree-j    as tree-i, both halves buffered            57, 18, 2           54.5 ps      113.6 ps      two gates 60 to
                                                                                                    100 ps late
tree-k    copies in rounds 1 to 3, both halves       58, 32, 4, 1        62.8 ps      57.1 ps       none over the bounds
          buffered in round 4
========  =========================================  ==================  ===========  ============  =====================

The row ``rebuild`` is the tree of runs ``rebuild-a`` to ``rebuild-c``. A
buffer in series on the far half clocks that half one buffer later, and in
rounds the same net was split again with the same branch in its far half:
in ``tree-i`` the clock gate of ``g_bank[2].u_fwd``'s data registers sat
behind ``clkbuf_split_83``, ``_71`` and ``_54`` in a row, 424.5 ps at SS
against about 355 ps for the other gates, and its registers at 509.5 ps.
The balancing at the end of the tree stage only delays early groups, so it
cannot mend a late one. A copy of the driver keeps both halves at the same
depth, but it adds a load and a wire to the net above. In ``tree-h`` a
fourth-round copy on the register tree took its top net
(``clknet_0_clk_regs``, three loads) to 135 um and 99.4 ps, which no round
checked again, and in ``tree-g``, with nets of two and three loads split as
well, the builder's own trunk segments moved their wires up a level.

``tree-k`` is the rule kept (commit ``05dfbdc``): copies in the first three
rounds, and in the fourth and last round each half of a net still over its
bound gets a ``BUFx16f``, so that the halves stay level. It split 95 nets.
No net of four loads or more is left over its bound, the register groups'
mean arrivals lie between 370.7 and 412.1 ps at SS against 373.8 and
412.0 ps in ``rebuild``'s tree, and the worst load slew on placement
parasitics is 59.5 ps, at the three loads of the warp ``span_clk`` gate
(``ICGx5``, 75 um). Nets of two or three loads are left to the builder,
which buffers its trunk every 50 um. Whether the routed tree meets 70 ps at
every pin is for the clean rebuild's sign-off to show.

The global route on ``tree-k``'s tree (run ``grt-k``, 19.5 minutes) had no
overflow, setup +21.4 ps at SS, hold +5.0 ps at FF and 1,643 hold buffers in
all, against +21.2 ps, +5.0 ps and 2,080 in run ``rebuild-b``. Its report
also listed four ports over the 150 ps slew limit at SS, the worst
``m_axi_awaddr[31]`` at 168.8 ps. The placer had left each of their port
buffers beside its register, 95 um from its pin (``output389`` at x = 60.4
um for a pin at x = 155.6 um), where ``rebuild-b``'s buffers stood at their
pins with the long wire on their inputs. Detailed placement now moves every
port buffer beside its pin before the slew repair (805 buffers, commit
``947a705``), and the rebuild went on from placement.
