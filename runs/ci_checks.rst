Checks at global placement
==========================

The CI part of the flow stops at global placement and judges the database
there (``flow/check_design.tcl`` and ``flow/check_floorplan.tcl``). Its first
runs failed three checks that were faults of the checks or of the flow, not of
the design.

Reset synchronizer inputs
-------------------------

``check_setup`` called the first stages of both reset synchronizers
unconstrained::

    Warning: There are 2 unconstrained endpoints.
      u_apb_rst.stage1$_DFF_P_/D
      u_core_rst.stage1$_DFF_P_/D

Both are reached only from ``rst_n`` or ``presetn``, which have no input delay
and are bounded by ``set_max_delay 1000 -ignore_clock_latency``. The bound is
timed (slack +934 ps at SS), but OpenSTA counts an endpoint that only an
unclocked input reaches as unconstrained. An early sign-off run on the same
database accepted the constraint ("timed by set_max_delay alone, with no port
budget: field_start, presetn, rst_n"). The CI check now lets such an endpoint
pass only when its worst path is a met path delay from one of the three
asynchronous inputs. Every other unconstrained endpoint still fails.

Supplies of repair buffers
--------------------------

The supply check found 14,640 supply pins without a net, all on buffers that
the timing-driven placement had inserted (``place16616/VDD`` and so on).
``global_connect`` now follows every step that adds cells.

Power grid on an unplaced design
--------------------------------

``check_power_grid`` reported every cell that was not yet on a row
(``PSM-0039 Unconnected instance``, ``PSM-0069 Check connectivity failed``).
Before detailed placement the grid alone is checked (``-floorplanning``), and
the cells' supply pins are checked by their nets.

Result
------

At three lanes, from synthesis to the checks, ``make ci-flow`` took 15 min
13 s on 8 threads, with every check passing and the broken copy rejected for
the rotated bank and the moved ``psel`` pin.

Parallel test command
---------------------

``make test`` now starts one make with ``-k -j 6``. The function checks
(``signoff run --only lock,design,bench,coverage,mutants``, 5 jobs) and the
model check run beside the flow (10 threads), and once global placement has
written its database, the design checks, both floorplan checks and
``signoff run --early`` run side by side. Run one after another, the parts
of the second run below add up to about half an hour.

The runs were ``bash .ci/run`` in a fresh clone with ``CI=true`` and an empty
home folder, on the shared build host, which other work kept busy: the
one-minute load average, these runs included, stood between 8 and 22 on its
15 cores. The times are taken from the dates of the logs and databases.

=============================  ==================  ==================
Part                           run 1               run 2
=============================  ==================  ==================
Threads (flow, function jobs)  8, 6                10, 5
Libraries and synthesis        7 min 25 s          5 min 39 s
Floorplan                      1 min 08 s          46 s
Global placement and scan      10 min 51 s         10 min 38 s
Checks and early sign-off      2 min 38 s          2 min 23 s
Function checks (beside)       10 min 20 s         9 min 15 s
Whole .ci/run                  22 min 02 s         19 min 26 s
Result                         fail (lock)         pass
=============================  ==================  ==================

Run 1 was made on a branch whose locked limits file was older than the lock,
so ``lock`` failed in both sign-off runs; every other part passed. Synthesis
is one Yosys thread (5 min 06 s of run 2), and global placement took the same
time at 8 and at 10 threads on the loaded host, so the flow's chain from
synthesis to the early sign-off sets the time.
