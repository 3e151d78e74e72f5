Runs route-windows, route-twice, clkwin-a and clkwin-b: the clock trunk routed inside pin windows
==================================================================================================

The plan keeps the clock trunk on M6-M7 and the leaf nets on M2-M5, and the
project's layer check (``flow/check_routing_layers.tcl``) allows wires and
vias below a net's layers only within 1.5 um of one of that net's pins. With
M6 as the router's bottom layer the router reaches no M1 pin (DRT-0255, runs
``route-bounded`` and ``route-bounded-m6``, ``route_bounded_trial.rst``),
and with guides alone it treats the layers as a preference. These runs give
the router the rule in the form it does obey: obstructions. In a session of
the trunk nets alone, M2 to M5 are covered by obstructions everywhere except
a window around each trunk pin, the pin's box grown by 1.4 um; the router's
range is M2-M7. The obstructions exist only in that session
(``flow/clock_routing.tcl``, ``flow/route_clock.tcl``).

Example block (run route-windows)
---------------------------------

Scratch sessions on ``gcd`` (``openroad -threads 1`` to ``4`` on the flow's
guides of run ``route-bounded``; scratch scripts, not in the repository).
The trunk of ``gcd`` has 2 nets and 7 pins; the stress case routes all six
clock nets as trunk (49 pins, most of them register clock pins in rows).

=====================================  ========  ==============  ================  ===================
Session                                Windows   Separators      Violations,       Shapes beyond
                                                                 passes            1.5 um of own pin
=====================================  ========  ==============  ================  ===================
trunk, no separators                   7         none            4, 0              1 (M2, 1.540 um)
trunk, a separator between every       7         12              3, 0              0
two pins whose windows meet
all clock nets as trunk, as above      49        484             748 to 566        0
                                                                 (20 passes)
all clock nets, no separators          49        none            4, 0              3 on 2 nets
all clock nets, separators only        49        14              3, 0              2 on 2 nets
where they leave the pins' access
(the flow's rule)
trunk, the flow's rule                 7         6               3, 0              0
=====================================  ========  ==============  ================  ===================

Without separators a net may run on M2 from its own window straight into a
neighbour's, and the check measures each shape against a single pin. A
separator is a 0.02 um strip on M2-M5 on the mid-line between two pins whose
windows meet. Between every such pair, the strips cut the pin access of
register rows (hundreds of violations against the obstructions). The flow
keeps a strip only between two pins of one net more than 1.5 um apart, or of
two nets at least 0.4 um apart, and leaves out any strip that comes within
0.4 um of a third pin.

One session, one route (run route-twice)
----------------------------------------

On ``gcd``, one OpenROAD session routed the leaf nets, destroyed their wires,
covered all of M3 with an obstruction, set the range to M2-M3 and called
``detailed_route`` again. The second call wrote back the first call's wires,
M3 included, and reported no violation::

  after destroy: 4 of 4 without wires
  second session: 4 of 4 nets with the first session's wires, 77 shapes touching M3
  violations: obstruction 0 nets 0

So a second ``detailed_route`` in one session takes neither a new layer
range nor new obstructions. Every bounded session of the flow is therefore
an OpenROAD session of its own: each round of the trunk route, the signal
pass, each leaf pass, and the repair stages' sessions of each net class.

Block, first session (run clkwin-a)
-----------------------------------

The trunk of the MCE block (release 1.0.1's global route, run
``rebuild-d``'s ``5_1_grt.odb``) has 1,013 nets and 3,316 pins. The first
try put a separator between every two pins whose windows meet (19,987
strips, the input and output of every clock buffer among them); the router
found 28,433 violations after its first pass and 23,927 after the third, most
of them against the strips, and the session was stopped. With the flow's
rule:

==================================  ===============================================
Figure                              Run ``clkwin-a`` (12 threads)
==================================  ===============================================
Obstructions on each of M2-M5       2,811 rectangles, 3,183 separators
Router violations after each pass   934, 27, 15, 3, 3, 0
Time, memory                        15 min 36 s, 22.1 GB
Trunk wire                          16,252.1 um on M6-M7, 1,412.4 um of pin access
                                    below M6 (farthest 1.499 um beyond a pin)
Layer check on the trunk route      490 shapes on 78 trunk nets (release 1.0.1:
                                    1,439 shapes on 137 trunk and 72 leaf nets)
==================================  ===============================================

Of the 490 shapes, 432 lie in the window of another net's pin and 58 in a
window of the net's own pin but more than 1.5 um from it: mostly an M5 jog
between two M6 tracks, with its two M5-M6 vias, taken where another trunk
pin's window left M5 open. They gather where trunk pins are dense, around
the clock gates of the configuration registers and the delay buffers of the
tree's last balance.

The signal nets were then routed around the held trunk in the same
session: the router's violations after each pass were 30,174, 3,771, 2,237,
48, 17, 17 and 0 (release 1.0.1: 28,874, 3,531, 2,169, 52, 6, 6, 0), so
holding the trunk alone leaves the signal route closing as before. 71 leaf
nets were left above M5. Routed again in a second ``detailed_route`` of the
same session with the range M2-M5, 69 of them were still above M5, which led
to run ``route-twice``.

Block, rounds (run clkwin-b)
----------------------------

Each round after the first routes again, alone, the trunk nets that the
check's measure finds off their layers, with only their own pins' windows
open and every other trunk wire held as obstructions, in a session of its
own (``CLOCK_ROUND``). Round 0 is ``clkwin-a``'s session.

=======  ============  ==============================  ===============  ============
Round    Nets routed   Router violations after         Nets still off   Time
                       each pass
=======  ============  ==============================  ===============  ============
1        78            937, 20, 12, 4, 4, 0            42               12 min 21 s
2        42            673, 11, 7, 2, 2, 0             33               10 min 20 s
3        33            603, 7, 4, 1, 1, 0              28               8 min 58 s
=======  ============  ==============================  ===============  ============

In round 1 all 212 shapes still off lay in windows of the 78 nets routed in
that round (185 in another net's window, 27 in the net's own): the nets of
one dense area use each other's windows.

Round 3's layer check: 97 shapes on 28 trunk nets (37 M5-M6 vias, 32 M5
wires, 23 on M4 or its vias, 4 on M3, 1 on M2), trunk 16,393.9 um on M6-M7
and 1,491.6 um of pin access below, farthest 1.499 um beyond a pin.

The signal pass around the held trunk (make, ``5_2_signal``) ended with no
violation: 30,277, 3,880, 2,391, 40, 7, 7 and 0 after each pass, in 48 min
19 s; every trunk net kept its wires, and 69 leaf nets were above M5. The
first leaf pass stopped after about 7 minutes of its first pass on a pin
that kept its wires::

  [ERROR DRT-1231] Pin u_wrp.u_warp.u_ring_even.rd_data\[33\]$_DFF_P_/SE does not have access point

The repair stages meet the same error and route that cell's nets again
(``flow/eco_route.py``); the leaf passes now do the same
(``flow/route_pass.py``).

Routed again with that cell's nets, the pass stopped before routing on a
guide of one of them, which shows that the range is a hard one::

  [ERROR DRT-0155] Guide in net u_wrp.u_warp.u_ring_even.macro_data\[33\] uses layer M6 (12) that is outside the allowed routing range [M2 (4), M5 (10)] with via access on [M1 (2)].

The guides of such nets are now moved down as the leaf guides are (M6 to
M4, M7 to M5).

Changed after these runs, not yet run on the block
--------------------------------------------------

Two changes to the trunk route came from ``clkwin-b``'s figures and have
not been run. The strips now stand between any two pins whose windows meet
and whose gap is at least 0.4 um, of one net or of two: after the rounds,
2-pin nets whose pins were at most 1.5 um apart had no strip and kept wires
1.515 to 1.621 um from their pins. And the rounds are now six: rounds 1 and
2 route every net found off, as above, and rounds 3 to 5 only nets that lie
apart from each other (no pin of one within 2 um of the other's pin box),
the rest waiting with their wires held. On ``clkwin-b``'s round 3 result,
the 28 nets still off fall into seven such sets (10, 7, 4, 4, 1, 1 and 1
nets), and on round 0's result the 78 into nine.

The first leaf pass, with those guides moved down, stopped again in its
third pass on another pin that kept its wires::

  [ERROR DRT-1231] Pin u_sched.warp_vec_pitch\[1\]$_SDFF_PN0_/D does not have access point

Its third try (69 leaf nets and the 9 nets of the two cells named) was
converging slowly when this record was written: 2,442, 607, 471, 442, 431,
413, 376, 339, 333, 318, 300, 269, 240, 209, 181 and 166 violations after
its first sixteen passes, about 65 minutes in. Most nets keep their wires without guides in
that session, and the router moves such wires only reluctantly (the repair
stages met the same in run ``close-b``). No leaf pass has finished, so no
layer check of a whole detailed route of this flow exists yet.
