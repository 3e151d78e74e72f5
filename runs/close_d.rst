Run close-d: a clock repeater on close-c's routed wires
=======================================================

Run ``close-d`` is ``make NUM_CORES=12 signoff`` from commit ``1d2a684`` in
the build cache of run ``close-c``. Every stage up to the repair stage is
``close-c``'s, so the run starts at the new clock repeater stage, then fills,
writes the GDS and signs off. The figures are the flow's own unless sign-off
is named.

The stage
---------

``close-c`` left one register clock pin over its limit:
``u_est.u_window.g_entry[1].field_q[0]``/CLK, 67.8 ps at TT in sign-off and
71.7 ps at SS in the project's check. The register stands 81 um from its
BUFx24 leaf driver, and the wire sets the slew (``close_c.rst``).

``flow/eco_clock.tcl`` (stage ``5_4_clock``) reads the repaired, routed
database with its own extraction (``5_3_eco.spef``), gives every net that has
no guides those of the repair stage's guided database, starts the global
router incrementally, and puts a ``BUFx8`` half way between the leaf driver
and each register clock pin over 63 ps at SS (60 ps at TT is about 63.5 ps at
SS on that pin). Only the repeater is legalized; its net, the net it is fed
from and the nets of the cells beside it (0.2 um reach) lose their wires and
get new guides. The repair stage's routing sessions (``flow/eco_route.py``)
then route them, in a folder of the stage's own::

  eco clock: guides of 88865 nets taken from the repaired database
  eco clock: u_est.u_window.g_entry\[1\].field_q\[0\]$_DFF_P_ (71.7 ps at SS, 87.6 um from its driver) and 0 more loads of clknet_split_18 behind clkbuf_repeat_0
  eco clock: nets of 5 cells beside the repeaters routed again
  eco clock: wires of 16 nets removed, 17 nets to route
  pass: the incremental global route has no overflow

The edit took 4 minutes at 12 threads. One routing session routed the 17
nets in 39 minutes: violations 128 after the first pass, 3 after the
second, 0 after the third, peak 32.3 GB.

On the stage's own extraction (``flow/extract.tcl`` and a timing session on
``5_4_clock.odb``, outside make), the repeater did what it was for and cost
hold on the register behind it:

=============================================  ==============  ==============
Figure (flow's extraction)                     close-c         close-d
=============================================  ==============  ==============
Slew at ``field_q[0]``/CLK, SS                 71.7 ps         29.9 ps
Slew at the repeater's input, SS               n/a             34.4 ps
Hold at ``field_q[0]``/D, FF                   +7.4 ps         -3.1 ps
Hold at ``field_q[0]``/SI, FF                  +8.3 ps         -1.5 ps
Setup at ``field_q[0]``/D, SS                  +745.9 ps       +769.2 ps
=============================================  ==============  ==============

The repeater and its 45 um of output wire add 29.2 ps to that register's
clock at FF, against the 7.4 ps of hold slack that its data input had. The
stage repairs no timing after the edit: the extraction it reads does not
cover the two nets it makes. A hold repair on the routed wires after the
repeater (the repair stage again, on this stage's database) is the next
step; a stronger repeater would add less delay but was not tried.

Sign-off
--------

``make signoff`` went on from the repeater stage through fill, the GDS, the
sign-off command and the project's checks. The verdict, with the pending
list of ``1d2a684``::

  SIGNOFF FAIL mce (not signed off): 26 passed; failed: slack, clocks; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

The clocks check failed only because its pending row had nothing left to
hold (``nothing fails under the pending row mce:clocks:slew/*: remove the
row``): every register clock pin is now at most 60 ps at TT. The slack
check fails on the hold that the flow's extraction had predicted::

  fail hold/func/FF: -0.003091 ns (at least 0), u_est.u_seq.beat_line[3]$_SDFF_PP0_/QN to u_est.u_window.g_entry[1].field_q[0]$_DFF_P_/D; 2 of 30557 endpoints miss, by 0.004612 ns in all

=========================================  ==============  ==============
Figure (sign-off)                          close-c         close-d
=========================================  ==============  ==============
Setup, SS                                  +5.4 ps         +5.4 ps
Hold, FF                                   +3.8 ps         -3.1 ps (2)
Hold, TT                                   +10.5 ps        +10.5 ps
Hold, SS                                   +22.1 ps        +22.1 ps
Register clock pin slew, TT                67.8 ps (1)     54.7 ps
Clock skew (sign-off's figure)             73.8 ps         78.2 ps
Port registers' arrival from the mean      32.8 ps         32.8 ps
Router rule misses in sign-off             0               0
DRC, LVS                                   pass, pass      pass, pass
Power, workload at TT                      137.15 mW       137.15 mW
IR drop                                    1.45%           1.45%
Cell area                                  12,858 um2      12,858 um2
Wire length                                708,914 um      708,913 um
=========================================  ==============  ==============

The pending list now holds the hold miss (``mce:slack:hold/*``) in place of
the clock pin slew row.

The project's checks on the same layout: scan shift 32 of 32 chains, four
states after reset 14 of 14, SLVT 4.45%, utilization 56.21% at the
floorplan and 60.23% routed, outline and floorplan pass, and the clock slew
check passes in both modes (66.9 ps at SS at worst, at a warp buffer-word
tree buffer input; 71.7 ps in ``close-c``). The clock layer check fails on
1,545 shapes (131 trunk, 49 leaf nets).

With the new pending list, ``signoff run --only slack`` on this layout reads
the hold miss as open (``SIGNOFF PARTIAL``, slack open).
