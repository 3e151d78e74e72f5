Run release-a: the recorded sign-off of the layout of close-e
=============================================================

Run ``release-a`` is ``make NUM_CORES=12 signoff SIGNOFF_ARGS=--record`` in
a clean clone of commit ``3ceca6d`` with an empty HOME. The clone's
``build`` was a link to the build cache of run ``close-e``. Every stage's
input digest equalled the cached one, so make rebuilt nothing: it wrote
the graded library copies, ran the sign-off command on ``close-e``'s
layout, and then ran the project's simulations and checks. The run was
not from an empty build folder. The last such run, ``clean-a``, was made
before the repair, repeater and hold stages existed.

``3ceca6d`` differs from ``close-e``'s commit ``bd3794c`` only in the
pending list, the Makefile's ``SIGNOFF_ARGS`` and the documents. The hold
and record rows were taken off the pending list, because ``close-e``'s
slack check had failed only on the hold row.

Sign-off
--------

The sign-off took 67 minutes at ``-j 8`` (the RTL comparison came last, at
4,009 s). CI ran beside it, at a lower priority. The verdict::

  SIGNOFF PASS mce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the run's 15 main figures to ``runs/signoff.csv``, which
was committed as it was written (``87cf6e3``).

==========================================  ==================================
Figure (sign-off)                           release-a
==========================================  ==================================
Setup, SS (func)                            +5.4 ps, at
                                            ``u_est.u_window.g_bank[7]``
                                            forward bank write data
Hold, FF / TT / SS                          +5.0 / +10.5 / +22.1 ps
Setup, shift mode, SS                       +539.4 ps
Register clock pin slew, TT                 54.7 ps (limit 60)
Clock skew (sign-off's figure)              78.2 ps
Port registers' arrival from the mean, SS   32.7 ps clk (limit 50), 10.8 ps
                                            pclk
Mean clock arrival at port registers        clk 355.9 / 258.8 / 211.1 ps,
(SS / TT / FF)                              pclk 178.4 / 127.2 / 102.6 ps
IR drop                                     1.447% VDD, 1.429% VSS
Power, workload at TT                       137.15 mW (SRAMs 110.10 mW)
Cell area, utilization (sign-off's)         12,858.8 um2, 60.73%
Wire length, vias                           708,921 um, 983,090
Router violations, DRC                      0, pass
Synthesized cells, placed cells             77,786, 87,047
Bench, gate-level runs                      16 of 16, 24 of 24
Mutants                                     29 of 30, 17 of 20 (control)
Coverage, lines and branches                99.7%, 99.5%
==========================================  ==================================

Project checks
--------------

After the sign-off, make ran the project's own checks on the same layout.
Scan shift passed on 32 of 32 chains (24 of 457 flops, 6 of 456, 2 of 338).
The four-state check after reset had 14 of 14 outputs known. The clock
slew check passed in both modes, with 67.0 ps at SS at its worst, on the
input of a warp buffer-word tree buffer. SLVT was 4.45%, utilization
56.21% at the floorplan and 60.23% routed, and the outline and floorplan
checks passed. The clock layer check failed, as listed on the pending list:

  FAIL: clock trunk on M6-M7 and leaf nets on M2-M5, apart from pin access (1548 shapes, on 131 trunk and 49 leaf nets)

So ``make signoff`` ended with an error after SIGNOFF PASS.
