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

Tracks aligned for M6 stacks
----------------------------

A second scratch run moved the M6 tracks so that they meet the M4 tracks,
and repeated the bounded sessions on ``gcd``. The M6 track grid of the
flow's ``5_1_grt.odb`` was deleted and made again with the M6 y-offset
changed from 0.016 um to 0.012 um. M1 to M5, M7 and the M6 x-tracks were
left as the platform makes them::

  odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer M6]]
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064

The guides were then made again on the new tracks by the same three global
routes, and every session used ``openroad -threads 4`` as before.

Stack points
~~~~~~~~~~~~

The M6 y-tracks now lie at 0.076 + 0.064k um. The first one is at 0.076 um
and not 0.012 um, so the die has 133 M6 rows in place of 134. They meet the
M4 y-tracks every 0.192 um. The stack probe counts 44 such rows on the die
and 7,876 points where an M5 x-track crosses them, against none before.
Every trunk pin has one to three of these points inside its box and about
a thousand within 1.5 um::

  die: M4/M6 y meet 44 times, first 204 396 588 780; M2/M4 y meet 4 times, first 540 2700 4860 7020
  die: M4-M6 stack points 7876
  trunk clkbuf_2_0__f_clk/A: to M3 8, to M4 0; M4-M6 stack points inside the pin 2, within 1.5 um 1024

The same probe shows why this is not enough. A plain stack from an M1 pin
to M6 also needs an M2 y-track on an M4 y-track and an M3 x-track on an M5
x-track. On the platform's tracks the M2 and M3 tracks sit at 0.009 um
modulo 0.012 um and the M4 and M5 tracks at 0 modulo 0.012 um, so neither
pair ever meets. M2 and M4 coincide only on the supply rails at 0.540 +
2.160k um. No pin therefore has a stack from M1 to M4.

Trunk on M6-M7
~~~~~~~~~~~~~~

The trunk session at M6-M7 still stops at the input of
``clkbuf_2_0__f_clk``::

  Failed to find a path between pin clkbuf_2_0__f_clk/A and source aps:
  ( 288 404 6 ) (Idx) / ( 3728 3990 ) (coords)
  [ERROR DRT-0255] Maze Route cannot find path of net clknet_0_clk in worker of routeBox ( 0 0 ) ( 3990 3990 ).

The same lines end the sessions with ``-via_access_layer M1``, ``M5`` and
``M6``, with ``-via_in_pin_bottom_layer M1`` and a top layer of M6 or M1,
and with the ranges M5-M7 and M4-M7. The pin access counts are those of the
first run. M3-M7 remains the narrowest range that routes.

A control case confirmed the stack argument. The M4 y-tracks, the M5
x-tracks and the M6 y-tracks were all given an offset of 0.009 um, and the
port ``clk`` was moved down by 0.003 um onto the new M4 track. These offsets
break the platform's grid rules and are no proposal. With them the inputs
of ``clkbuf_2_0__f_clk`` and ``clkbuf_2_2__f_clk`` have a full stack point
and the other four trunk pins have none. The session then passed
``clkbuf_2_0__f_clk`` and stopped at the input of ``clkbuf_2_1__f_clk``,
one of the four::

  Failed to find a path between pin  and source aps:
  ( 261 569 0 ) (Idx) / ( 2853 4941 ) (coords)
  ( 261 579 0 ) (Idx) / ( 2853 5049 ) (coords)
  [ERROR DRT-0255] Maze Route cannot find path of net clknet_0_clk in worker of routeBox ( 0 3990 ) ( 3990 7980 ).

A search over every offset of the M4, M5 and M6 tracks at the platform's
pitches, counted over the pin bounding boxes, gives a full stack to at most
three of the six trunk pins. No choice of track offsets lets a hard M6-M7
range reach every trunk pin of ``gcd``. The pin access wiring of an M6-M7
trunk could not be measured.

At M3-M7 the moved tracks do help. The trunk routes with 6 violations and
then none, and its pin access stays within 1.5 um of every pin. The M4
wire that lay 1.677 um from ``clkbuf_2_0__f_clk/A`` on the platform's
tracks is gone:

=========================  ==========  ===================  ===================
Trunk pin, M3-M7           Layers      Farthest beyond the  Farthest beyond the
                           below M6    pin, platform        pin, M6 tracks
                                       tracks (um)          moved (um)
=========================  ==========  ===================  ===================
port ``clk``               M4-M5       0.047                0.047
``clkbuf_0_clk/A``         M1-M5       0.419                0.582
``clkbuf_0_clk/Y``         M1-M5       0.834                0.290
``clkbuf_2_0__f_clk/A``    M1-M5       1.677                0.448
``clkbuf_2_1__f_clk/A``    M1-M5       0.368                0.562
``clkbuf_2_2__f_clk/A``    M1-M5       0.023                0.023
``clkbuf_2_3__f_clk/A``    M1-M5       0.084                0.024
=========================  ==========  ===================  ===================

On the platform's tracks ``clkbuf_2_1__f_clk/A`` used M1-M4 only. The
straps over the trunk pins are unchanged, since placement and the power
grid were not touched. No trunk pin lies under an M5 or M6 strap. The four
inputs of the leaf-driving buffers have an M6 strap within 1.5 um, two of
them an M5 strap as well, and ``clkbuf_0_clk`` has none.

Later sessions
~~~~~~~~~~~~~~

The later sessions were run from the M3-M7 trunk as in the first run:

======================================  ================================  ================================
Session                                 Platform tracks                   M6 tracks moved
======================================  ================================  ================================
trunk alone, M6-M7, all options         DRT-0255 at                       DRT-0255 at
                                        ``clkbuf_2_0__f_clk/A``           ``clkbuf_2_0__f_clk/A``
trunk alone, M3-M7                      3, 0                              6, 0
trunk shapes on M6-M7, off range        20 of 72, 1                       20 of 70, 0
leaves after the trunk, kept            4 (nine times), DRT-0255          4 (nine times), DRT-0255
leaves after the trunk, held            0                                 0
signals after trunk and leaves, kept    77, 23, 10, 4 (seven times),      78, 19, 12, 4 (seven times),
                                        5, 0                              6, 1 (six times), 0
trunk shapes on M6-M7, off range        5 of 40, 6                        5 of 37, 2
signals after trunk and leaves, held    72, 10, 16, 4, 4, 0               79, 11, 21, 3, 0
trunk shapes on M6-M7, off range        20 of 72, 1                       20 of 70, 0
======================================  ================================  ================================

The behaviour is that of the first run. With the trunk kept, the leaf
session at M2-M5 meets the trunk's four M1 spacing violations at the
inputs of ``clkbuf_2_1__f_clk`` and ``clkbuf_2_3__f_clk`` and stops on
``clk`` with DRT-0255 after its ninth report. The signal session with the
clock nets kept converges in 18 passes, but it routes all six clock nets
again and leaves only 5 of the trunk's 37 shapes on M6-M7. Two trunk
wires on M3 and M4, which start at the input of ``clkbuf_2_0__f_clk``,
end just beyond the limit::

  trunk   off: M3-M3 at (2.988 2.883) 1.531 um beyond clkbuf_0_clk/Y
  trunk   off: M4-M4 at (2.985 2.880) 1.534 um beyond clkbuf_0_clk/Y

With the clock nets held, every session closes in five passes or fewer and
the trunk and the leaves come back unchanged. The leaves stay on M2-M5
with all their 42 pin access shapes on M1 in every case.

Legality of the moved M6 tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router found nothing on the upper layers. The per-pass reports of all
sessions on the moved tracks hold 138 markers, 68 on M1, 59 on M2 and 11
on M3, and none on M4 to M7. The final reports of the sessions that
finished are empty. All horizontal M6 wires
in the final databases have their centres at 0.012 um modulo 0.064 um, so
the router keeps to the new tracks. The M6 straps are 0.288 um wide and
each blocks six M6 tracks with either grid.

The new offset breaks a rule of the ASAP7 rule deck, although the deck as
the flow runs it would not flag it. Rule M6.AUX.1 in the deck's grid section reads "M6
horizontal edges must be at a grid of 32nm". The platform's M6 wires, 0.032
um wide on 0.016 + 0.064k um, have their edges on that grid. The moved
wires have their edges at 0.028 and 0.060 um modulo 0.064 um, 4 nm off it.
The same rule for M4 (24 nm) and M5 is why the platform puts those tracks
at 0.012 um. Two details hide the conflict. The grid section runs only
when ``OFFGRID`` is true, and the deck sets it false. The coded check,
``m6.ongrid(32.nm, 0)``, also tests x and not y. On a three-wire test
layout run with a copy of the deck set to ``OFFGRID = true`` it flagged
only a wire end at x = 1.012 um, under the label of the M4 rule, and not
the wire on a moved track::

  klayout -b -rd in_gds=m6grid.gds -rd report_file=m6grid.lyrdb -r asap7_offgrid.lydrc

  'M6.S.1' ['edge: (1.024,0.06;0,0.06)']
  'M4.AUX.1' ['edge-pair: (1.012,0.16;1.012,0.16)/(1.012,0.16;1.012,0.16)']

The M6.S.1 marker comes from the test layout itself, which put a wire on an
old track 0.060 um from one on a new track.

Notes for a large block
~~~~~~~~~~~~~~~~~~~~~~~

The global router takes its capacity from the track grids. With the moved
tracks it reports the original M6 resources as 1,568 in place of 1,582
because of the lost bottom row. The derated resources are 1,064 in both
cases, so the M6 capacity per gcell is unchanged. Guides made on the old
tracks have to be made again, and on a large block the change belongs in
the floorplan's track set-up and not in a routed database.

On the MCE block the recipe would stop in the same way. Its floorplan uses
the same track script, the M2/M4 and M3/M5 mismatches are those of the
platform, and the M4 and M5 offsets are held by rules M4.AUX.1 and
M5.AUX.1. Moving the M4 tracks would also leave behind any port placed on
the current M4 tracks, as ``clk`` is on ``gcd``. With the hard range, the trunk's pin access needs a bottom
layer of M3 or lower.

What failed or was not tried
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No session bounded to M6-M7 routed, so the pin access below M6 of such a
trunk is still unmeasured. The full ASAP7 rule deck was not run on a
streamed layout of ``gcd``, and the rule M6.AUX.1 was checked only by
reading it and on the test layout. The stack search used the pin bounding
boxes and not the pin shapes, so it may overstate the points. The cause of
the trunk's own M1 spacing violations, which the trunk session does not
report, was again not looked into. Nothing was run on the MCE block.
