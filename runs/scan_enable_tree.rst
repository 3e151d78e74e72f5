Scan enable tree before placement repair
========================================

The first global placement at four lanes (RTL of the first synthesis, chains
allowed up to 600 flops to see the rest of the flow) stopped making progress in
the timing-driven pass. ``repair_design`` ran on one thread for more than 15
minutes and sat at the same net::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     82635
    ...
        66000 |     +1.6% |     882 |    3225 |          1320 |     16571

The largest signal net was the scan enable after its port buffer, with 17,781
pins (every SDFH ``SE`` and every clock gate's test enable). The next largest
had 1,271. The run was stopped.

Fix
---

``flow/scan_enable_tree.tcl`` now builds the enable's tree from the placed
loads before the timing-driven pass: groups of at most 20 neighbouring pins,
each under a ``BUFx4`` at its centre, level by level up to the port buffer. On
the same placement the tree took 1 s and ``repair_design`` then finished::

    scan_enable_tree: 17780 pins under 953 buffers in 3 levels
    [INFO RSZ-0034] Found 3057 slew violations.
    [INFO RSZ-0038] Inserted 7124 buffers in 3057 nets.
    repair_design 275 s

===============================  ====================  =================
Figure                           before                after
===============================  ====================  =================
repair_design on the placement   over 15 min, stopped  275 s
largest signal net (pins)        17,781                20
global placement stage           not finished          771 s
===============================  ====================  =================

With the tree the whole global placement stage at four lanes took 771 s and
gave a worst setup slack of +118 ps at SS with ideal clocks and placement
parasitics, no negative slack, and 9.9% SLVT cells. That run's chains were 565
flops long, over the limit, so it stands only as the record of the repair time.
In shift mode the enable is timed by signoff only, because OpenSTA passes no
clock through a clock gate whose test enable is held at 1.
