Run close-e: hold repaired again after the clock repeater
=========================================================

Run ``close-e`` is ``make NUM_CORES=12 signoff`` from commit ``bd3794c`` in
the build cache of run ``close-d``. Every stage up to the clock repeater
stage is ``close-d``'s, so the run starts with the extraction of the
repeater stage's database, then the new hold stage, fill, the GDS and
sign-off. The figures are the flow's own unless sign-off is named.

Why a stage of its own
----------------------

``close-d`` missed hold by 3.1 ps at FF on the D and SI inputs of
``u_est.u_window.g_entry[1].field_q[0]``: the repeater that cured that
register's clock pin slew makes its clock 29.2 ps later at FF, and the
repeater stage repairs no timing after its edit (``close_d.rst``).

Two tries came first, from commits ``21ebabe`` and ``cde3e3e``: they ran
the repair stage's own script (``flow/eco.tcl``) again on the repeater
stage's database. Both stopped in that script's second slew repair with
``RSZ-0074`` (a global-route tree that reaches 1 of 2 pin positions) on
``_044058_``, a net that no stage had changed. The first try had copied the
guides from the repeater stage's guided database, where
``flow/eco_clock.tcl`` had copied them without their pin flags
(``isConnectedToTerm``); the second copied them with their flags from the
repair stage's guided database and stopped the same way, so the flags were
not the cause. The cause inside the resizer was not found. Before it
stopped, the script had found the same hold misses and repaired them with 9
buffers.

The hold stage (``flow/eco_hold.tcl``, stage ``5_5_repair``) repairs hold
alone. ``flow/copy_guides.tcl`` first gives every net of the repeater
stage's routed database that has no guides those of the repair stage's
edit, with their flags; its check that the copied guides keep their pin
flags was seen to fail on the repeater stage's guided database (0 guides at
pins, exit 1). The stage then reads the repeater stage's extraction
(``5_4_clock.spef``), starts the global router incrementally, runs
``repair_timing -hold`` with the repair stage's 5 ps margin, legalizes the
new cells with every other cell locked, and takes the wires off the nets it
changed and the nets of the cells beside them (0.2 um reach)::

  eco: before hold repair min/fast worst slack -3.1 ps at u_est.u_window.g_entry[1].field_q[0]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 7 hold buffers.
  eco: after hold repair (new nets estimated) min/fast worst slack 5.0 ps at u_axi_rd.head_entry[49]$_SDFF_PN0_/SI
  eco: 7 cells added, 0 resized or moved, 0 removed
  eco: nets of 31 cells beside the changed ones routed again
  eco: wires of 81 nets removed, 95 nets to route
  pass: the incremental global route has no overflow

The edit took 154 s at 12 threads; setup stayed at +5.4 ps at SS. The
repair stage's routing sessions (``flow/eco_route.py``) then routed the 95
nets in the stage's folder:

=========  ======================  ============================  ========  =========
Session    Nets                    Violations by pass            Time      Peak
=========  ======================  ============================  ========  =========
1          95                      527, 19, 5, 1 ... 1 (24)      34.5 min  32.9 GB
2          2 (``_001787_``,        0                             22.8 min  31.4 GB
           ``net21402``)
=========  ======================  ============================  ========  =========

Session 1 left one violation between a changed net and one that kept its
wires; session 2 routed the two again from session 1's wires and ended
clean. The sessions' closing ``eco: after repair`` lines time the database
without its parasitics and are not figures (see ``flow/report_eco.tcl``).

Sign-off
--------

``make signoff`` went on through fill and the GDS into the sign-off command.
Its slack check failed only on the pending row of the hold miss, which had
nothing left to hold::

  FAIL  slack        36 of 37 items passed, 428 s
          fail pending/hold/*: nothing fails under the pending row mce:slack:hold/*: remove the row

Every other check that had finished by then passed: lock, placement, size,
structure, design, grid, crossings, equiv, parasitics, electrical, corners,
coverage, LVS and bench. The run was stopped after the bench check. The hold
and record rows were then taken off the pending list, and the same layout
was signed off from a clean checkout (run ``release-a``,
``release_a.rst``): SIGNOFF PASS, with hold +5.0 ps at FF, at
``u_axi_rd.head_entry[49]``/SI, the endpoint that the hold stage had left
at its 5 ps margin.
