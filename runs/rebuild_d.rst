Run rebuild-d: release 1.0.1 from an empty build folder
=======================================================

Release 1.0 did not rebuild. Run ``clean-b``, ``make NUM_CORES=12 signoff``
in a clean clone of release 1.0 on another build host of the same kind,
routed differently from run ``rebuild-c`` at the same thread count (29,537
violations after the first detailed routing pass against 29,438), and its
chain failed three times:

- The clock repeater stage found no register clock pin over its target and
  stopped with ``FAIL: a register clock pin over 63.0 ps at SS gets a
  repeater (0)``.
- The repair stage's edit and reroute took the forward window banks' write
  data from +5.0 to -7.6 ps at SS, and no later stage repaired setup.
  Sign-off read -7.7 ps at ``g_bank[7].u_fwd.u_macro/wd_in[25]``, a path of
  0.796 ns from the entry word count through eight buffers.
- The project's clock slew check read 88.4 ps at SS on the loads of a
  103 um trunk net behind a warp clock gate.

Release 1.0.1 changes three things at their causes. The window's refill
entries shift their beat down a word at every write, so that the banks'
write data come from registers through one 2:1 select on the entries' own
registers (commit ``f7a6d3e``; ``runs/mutants.rst`` for the function checks
on it). The tree stage bounds the span of trunk nets at 70 um as well as
leaf nets at 60 um (``runs/tree_split.rst``). The three repair stages run
through one driver that passes a stage's input through when there is
nothing to repair and times each stage's routed, extracted result again,
with timing rounds until setup and hold are met (``runs/passthrough.rst``).
Detailed placement also moves each port buffer beside its pin, after the
first global route of this rebuild found the ``m_axi_awaddr`` buffers 95 um
from their pins.

Run ``rebuild-d`` is ``make NUM_CORES=12 signoff SIGNOFF_ARGS=--record`` in
a clean clone with an empty build folder and an empty home folder, on the
project's build host. Synthesis and global placement ran from commit
``dd18580``; the clone was brought forward as the tree stage and the
placement fix were made, and make started again at the first stage whose
inputs had changed, so that every stage kept ran from inputs equal to those
of the commit it names below. Every stage ran at 12 threads.

Stages
------

======================  ===========  ============================================
Stage                   Time         Result
======================  ===========  ============================================
Libraries, synthesis    3.6 min      78,458 instances, 14,380 flops (commit
                                     ``dd18580``)
Floorplan               31 s
Placement with scan     7.9 min
Detailed placement      73 s         805 port buffers moved beside their pins;
                                     setup +60.4 ps at SS, hold -16.4 ps at FF
                                     (SRAM write data, left to the tree);
                                     12,002.9 um2, 58.04% (commit ``947a705``)
Clock tree              308 s        95 nets split; register groups 370.7 to
                                     411.9 ps at SS (commit ``05dfbdc``)
Tree repair             102 s        2,067 clock buffers, 1,207 hold buffers;
                                     setup +19.1 ps at SS, hold +4.1 ps at FF
Global route            18.1 min     0 overflow; 1,626 hold buffers in all;
                                     setup +20.5 ps at SS, hold +5.0 ps at FF
Detailed route          48 min       7 passes: 28,874, 3,531, 2,169, 52, 6, 6,
                                     0 violations; 965,736 vias; peak 32.0 GB
Repair stage            96 min       edit 179 s: before, setup +38.3 ps at SS,
                                     hold -1.4 ps at FF (a scan input); 111
                                     cells added, 1,403 nets to route; four
                                     routing sessions, 79 min (DRT-1231 on
                                     ``u_sched.pending[29]``/SE; 5 violations
                                     left after 24 passes; DRT-1231 on
                                     ``g_bank[1].u_bwd.u_macro/addr_in[1]``;
                                     clean); extraction 52 s; timing round:
                                     setup +38.0 ps at SS, hold +4.4 ps at FF,
                                     nothing to repair
Clock repeater stage    2.1 min      no register clock pin over 63 ps at SS;
                                     input passed through
Timing stage            2.2 min      setup +38.0 ps at SS, hold +4.4 ps at FF,
                                     no slew or capacitance violation; input
                                     passed through
Final, fill, GDS        1 min
======================  ===========  ============================================

The repair stage's edit and reroute moved setup at SS from +38.3 to
+38.0 ps, where ``clean-b``'s moved it from +5.0 to -7.6 ps, and the
clock repeater and timing stages each passed their input through with the
lines of ``runs/passthrough.rst``::

  eco: nothing to repair, no register clock pin over 63.0 ps at SS
  eco_stage: 5_4_clock.odb: nothing to repair, the input passes through unchanged (build/flow/lanes3/5_3_eco.odb)
  eco: setup 38.0 ps, hold 4.4 ps, 0 slew and 0 capacitance violations
  eco: nothing to repair
  eco_stage: 5_5_repair.odb: nothing to repair, the input passes through unchanged (build/flow/lanes3/5_4_clock.odb)

The window banks' write data at the global route
------------------------------------------------

``flow/report_sram_timing.tcl`` on the global route's parasitics, worst
input setup at SS and hold at FF of each group of window banks:

=======================  ==============================  ==============================
Window banks             ``rebuild-c`` (release 1.0)     ``rebuild-d``
=======================  ==============================  ==============================
Forward, input setup     +27.1 to +116.5 ps              +116.7 to +215.8 ps
Backward, input setup    +45.0 to +127.4 ps              +52.9 to +157.3 ps
Forward, input hold      +15.9 to +84.2 ps               +25.3 to +46.0 ps
Backward, input hold     +22.3 to +43.2 ps               +7.1 to +37.7 ps
=======================  ==============================  ==============================

In ``rebuild-c`` the routing and repairs took the worst forward bank from
+27.1 ps here to +9.8 ps at sign-off, and in ``clean-b`` to -7.7 ps.

Sign-off
--------

``signoff run signoff/mce.toml -j 8 --record`` took 39 minutes after the
GDS (``rtl`` last, at 2,311 s)::

  SIGNOFF PASS mce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ==============  ==============
Figure                            rebuild-d       rebuild-c
================================  ==============  ==============
Setup, func, SS                   +38.0 ps        +9.8 ps
Hold, FF / TT / SS                +4.4 / +9.7 /   +5.1 / +10.4 /
                                  +17.7 ps        +20.2 ps
Port registers' arrival, SS       34.7 ps         24.2 ps
Register clock pin slew, TT       46.6 ps         39.7 ps
Data slew, SS                     140.3 ps        135 ps
Mean clock arrival, port          349.4 / 252.5   349.4 / 253.4
registers, SS / TT / FF           / 204.7 ps      / 206.2 ps
IR drop, VDD / VSS                1.36 / 1.44%    1.45 / 1.44%
Power, workload at TT             137.0 mW        137.04 mW
Cell area                         12,815.6 um2    12,775.2 um2
Wire                              702,422 um      689,063 um
Synthesized cells                 78,438          77,786
================================  ==============  ==============

The worst setup path at SS runs from ``u_axi_rd.read_index[0]`` to
``u_est.u_sad.g_next[1].row_q[20]``; the window banks' write data are no
longer near it. ``flow/report_sram_timing.tcl`` on the final database and
sign-off's extraction:

=======================  ==============================
Window banks             rebuild-d, signed off
=======================  ==============================
Forward, input setup     +124.1 to +225.9 ps
Backward, input setup    +66.4 to +142.9 ps
Forward, input hold      +33.9 to +57.5 ps
Backward, input hold     +15.2 to +46.1 ps
=======================  ==============================

The project's checks, run by the same target after the sign-off:

==========================  ========  ===========================================
Check                       Result    Figure
==========================  ========  ===========================================
Scan shift (``scan-sim``)   pass      32 of 32 chains, 14,380 flops, longest 457
Four-state (``xprop-sim``)  pass      14 of 14 control outputs known
Clock slew                  pass      66.7 ps at SS (``clkbuf_split_62/A``), 53.4
                                      ps at TT, 53.1 ps at FF; 0 of 19,010 pins
                                      over 70 ps
Clock layers                fail      1,439 shapes on 137 trunk and 72 leaf nets
                                      (``signoff/pending``)
SLVT                        pass      3.16%
Utilization                 pass      56.28% at the floorplan, 60.12% routed
Outline, floorplan          pass
==========================  ========  ===========================================

``make report-clock-detours`` on the detailed route's wires found 5 of
2,305 clock nets over 1.5 times their half perimeter plus 10 um, 254 um
over their spans in all (``rebuild-c``: 10 nets, 515 um). The worst clock
tree pin is the input of a split buffer at 66.7 ps, under the limit but
above ``rebuild-c``'s 55.6 ps.

The chain took about 4 hours on the project's build host: 3 h 12 min from
synthesis to the GDS for the stages kept (2 h 7 min of it in the detailed
route and the repair stage's routing sessions), 39 min of sign-off and
10 min of checks. The tree and placement stages that were started again
took about 35 min more. The record is commit ``3f6e3a2``.

Run ``release-d`` is ``signoff run signoff/mce.toml --release --out
build/signoff_release -j 8`` in a clean clone of commit ``3f6e3a2`` on the
same build folder, beside the views (``model_check.rst``). It took 44
minutes::

  SIGNOFF PASS mce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
