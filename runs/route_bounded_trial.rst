Run route-bounded: the detailed router's hard layer range on the example block
===============================================================================

The plan keeps the clock trunk on M6-M7 and the leaf nets on M2-M5, and the
project's clock layer check (``flow/check_routing_layers.tcl``) allows wires
and vias below a net's layers only within 1.5 um of one of its pins. The
detailed route of the flow gives the router those layers through the route
guides alone, which it takes as a preference. Run ``route-bounded`` tried the
router's hard layer range instead, on the flow's small example block
(``gcd`` on the same ASAP7 platform) in a scratch folder, with scratch
scripts that are not in the repository. Nothing in the flow was changed.

Set-up
------

The stock OpenROAD-flow-scripts flow was run for ``gcd`` up to the detailed
route with the installed tools (OpenROAD 26Q2, Yosys 0.69, the
flow scripts and the ASAP7 platform under ``/opt/orfs/flow``)::

  make -C /opt/orfs/flow DESIGN_CONFIG=/opt/orfs/flow/designs/asap7/gcd/config.mk \
    WORK_HOME=<scratch>/orfs NUM_CORES=4 route

It took 2 min 7 s. Every routing session after it was an ``openroad -threads
4`` session on the flow's ``5_1_grt.odb``. The stock tree has two levels
(``clkbuf_0_clk`` drives the four buffers ``clkbuf_2_*__f_clk``), so
``gcd`` has two trunk nets (``clk`` from the port and ``clknet_0_clk``) and
four leaf nets, classed as the project's check classes them. Rebuilding the
tree with ``CTS_CLUSTER_SIZE=4`` and the buffer list BUFx4, BUFx8 and
BUFx12f, with and without a 6 um cluster diameter, gave the same five
buffers and two levels (``CTS-0017 Max level of the clock tree: 2``), so
the stock tree was used.

Guides were made in one session by three global routes with the layer range
set for both signal and clock nets (the global router found no clock nets
without timing data): M6-M7 for the trunk nets, M2-M5 for the leaf nets and
M2-M7 for the signal nets. Each trunk guide set then held its route on M6-M7
and one pin guide on each layer from the pin's up to M5.

In this OpenROAD the layer range of ``detailed_route`` is no longer an
option of the command::

  [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.
  [ERROR DRT-0510] -top_routing_layer is deprecated. Use set_routing_layers command instead.

The hard range is therefore ``set_routing_layers -signal M6-M7 -clock
M6-M7`` ahead of ``detailed_route``. Guides below the range are accepted
without an error.

Trunk nets on M6-M7
-------------------

With the range M6-M7 the router cannot reach the M1 pins of the clock
buffers. The first pass stops on the input pin of ``clkbuf_2_0__f_clk``::

  Failed to find a path between pin  and source aps:
  ( 232 253 0 ) (Idx) / ( 2997 2781 ) (coords)
  ( 232 255 0 ) (Idx) / ( 2997 2817 ) (coords)
  [ERROR DRT-0255] Maze Route cannot find path of net clknet_0_clk in worker of routeBox ( 0 0 ) ( 3990 3990 ).

The same error, at the same pin, ends the session with ``-via_access_layer
M1``, ``M5`` or ``M6``, with ``-via_in_pin_bottom_layer M1
-via_in_pin_top_layer M6``, with the range M5-M7 and with M4-M7. The range
M3-M7 is the narrowest that routes, 3 violations after the first pass and
none after the second.

The cause is in the tracks and not in the options. Below the bottom layer
the router's grid has no wire edges, only vias where a track of one layer
crosses a track of the next, so the access must rise as a plain stack at one
point. The platform's track script, which the flow's floorplan also
sources, puts the M4 tracks at 0.012 + 0.048k um and the M6 tracks at
0.016 + 0.064k um. These never meet, because 0.004 um is not a multiple of
0.016 um, so no stack from M4 to M6 exists anywhere on a die with these
tracks. Inside the six trunk pins there is also no point where an M2 and an
M4 track meet, which is why the bottoms M5 and M4 fail as well. A stack
needs a jog on a layer that the range allows.

The via options change the access points and nothing else. The pin access
report of the first session reads, without options, with
``-via_access_layer M5`` (M3 and M6 give the same), with
``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M6`` and with both at
M1:

==========================  ========  ==========================  ===============
Access points               none      ``-via_access_layer M5``    via in pin
                                                                  M1-M6, M1-M1
==========================  ========  ==========================  ===============
``#stdCellValidPlanarAp``   34        0                           0, 34
``#stdCellValidViaAp``      1,993     1,993                       1,705, 1,713
``#stdCellPinNoAp``         0         0                           0, 0
==========================  ========  ==========================  ===============

At M3-M7 the trunk wires are the same shape for shape with each of these
options. The pin access below M6 in that route, by pin:

=========================  ==========  ============================
Trunk pin                  Layers      Farthest beyond the pin (um)
=========================  ==========  ============================
port ``clk``               M4-M5       0.047
``clkbuf_0_clk/A``         M1-M5       0.419
``clkbuf_0_clk/Y``         M1-M5       0.834
``clkbuf_2_0__f_clk/A``    M1-M5       1.677 (one M4 wire)
``clkbuf_2_1__f_clk/A``    M1-M4       0.368
``clkbuf_2_2__f_clk/A``    M1-M5       0.023
``clkbuf_2_3__f_clk/A``    M1-M5       0.084
=========================  ==========  ============================

Supply straps over the pins
---------------------------

No trunk pin of ``gcd`` lies under an M5 or M6 strap. The trunk driver
``clkbuf_0_clk`` has no strap within 1.5 um of its pins. The inputs of the
four leaf-driving buffers all have an M6 strap within 1.5 um, and two of
them an M5 strap as well. Removing the 72 strap shapes on M5 and M6 does
not change the result at M6-M7 (the same DRT-0255 at the same pin), so the
straps are not what stops the stack there. No session reported DRT-1231,
DRT-0073 or DRT-0074, and ``#stdCellPinNoAp`` stayed at 0.

With all six clock nets routed as trunk, 11 of their 48 pins lie under
a strap and 43 have one within 1.5 um. At M3-M7 that case stops with
DRT-0255 at the clock pin of ``dpath.a_reg.out[14]``, which has no strap
over it, with and without the straps. At M2-M7 it routes (4 violations, then
none).

Later sessions
--------------

A net routed in a bounded session stayed in its range. The leaf nets alone
at M2-M5 had 107 shapes on M2-M5 and 42 pin access shapes, all on M1 and at
most 0.014 um beyond their pins, with none above M5. The trunk at M3-M7 had
nothing above M7, and one M4 wire 1.677 um from ``clkbuf_2_0__f_clk/A``.

Nets routed earlier were either left on their nets with their guides
removed, as the repair stages do, or held as obstructions with their wires
detached, as the clock-first signal route of run ``rebuild-a`` did. The
trunk was routed at M3-M7 in place of M6-M7, and the sessions that start
from the leaf nets leave the trunk unrouted. The counts:

========================================  ========  ========  ========  ========  ===========================
Session                                   Trunk     Trunk     Leaf      Earlier   Violations after each pass
                                          shapes    shapes    shapes    nets
                                          on M6-M7  off       off       changed
========================================  ========  ========  ========  ========  ===========================
stock flow, one session                   0 of 56   5         0         none      63, 9, 8, 0
trunk alone, M3-M7                        20 of 72  1         none      none      3, 0
leaf alone, M2-M5                         none      none      0         none      0
signals after the leaves, kept            none      none      0         0 of 4    75, 14, 4, 4, 0
signals after the leaves, held            none      none      0         0 of 4    87, 12, 17, 0
leaves after the trunk, kept              20 of 72  1         none      stopped   4 (nine times), DRT-0255
leaves after the trunk, held              20 of 72  1         0         0 of 2    0
signals after trunk and leaves, kept      5 of 40   6         0         6 of 6    77, 23, 10, 4 (seven
                                                                                  times), 5, 0
signals after trunk and leaves, held      20 of 72  1         0         0 of 6    72, 10, 16, 4, 4, 0
one net after that, rest kept             5 of 39   6         0         258 of    12 (nine times), 29
                                                                        430       (eight), 53 (four), end
                                                                                  of 30 passes
========================================  ========  ========  ========  ========  ===========================

Leaf nets routed first stay as they are in the signal route either way. The
trunk does not. The trunk session ends with no violation, yet the next
session finds four M1 spacing violations in the trunk's own pin access at
the inputs of ``clkbuf_2_1__f_clk`` and ``clkbuf_2_3__f_clk``::

  violation type: Metal Spacing
          srcs: inst:clkbuf_2_1__f_clk net:clknet_0_clk
          bbox = (2.8480, 4.9050) - (2.8620, 4.9230) on Layer M1

A trunk routed at M2-M7 alone gives the same four and two more. To repair
them the router routes the trunk again in the later session's range. At
M2-M5 it cannot, and the leaf session stops in its 17th pass::

  [ERROR DRT-0255] Maze Route cannot find path of net clk in worker of routeBox ( 2280 2280 ) ( 6270 6270 ).

At M2-M7 it routes all six clock nets again, the trunk mostly below M6,
and the leaves change but stay on M2-M5. Held as obstructions, the clock
nets come back unchanged and every session closes, but the held wires are
hidden from the router's checks. One net routed afterwards with every other
net left in place brings out 12 violations, 11 of them on
``clknet_0_clk``. Four are the M1 ones above, and eight are M3 spacing
violations between clock wires and the signal wires routed beside them
while they were held. That session ended its 30 passes with 53.

What failed or was not tried
----------------------------

No range with M6 as its bottom layer was routed, with or without the via
options, so the pin access wiring of a hard M6-M7 trunk could not be
measured. The reason the trunk session misses its own M1 violations, and
whether the M3 violations come from the spacing that the router keeps to
obstructions, were not looked into. The trunk of ``gcd`` has six cell pins
and none under a strap. A strap over a bounded net's pin was set up only in
the all-clock case, and that session stopped first at a pin with no strap
over it, so a stack blocked by a strap pair was never observed. Nothing was run on the MCE block itself. The track
argument above holds for it, since its floorplan uses the same track
script.
