Run passthrough-a: repair stages with nothing to repair, and on bad inputs
===========================================================================

Each repair stage on the routed database now runs through
``flow/eco_stage.py``: an edit session, the routing sessions of the nets it
changed (``flow/eco_route.py``), an extraction, and timing rounds
(``flow/eco_timing.tcl``) until setup at SS and hold at SS and FF are 2 ps or
more with no slew or capacitance violation. An edit that finds nothing to
repair prints ``eco: nothing to repair`` and writes no database, and the
stage copies its input through. Before this change the clock repeater stage
failed when it found no register clock pin over its target, and the routing
session failed on an empty list of nets, so a clean rebuild (run
``clean-b``) stopped at the repeater stage although nothing was wrong.

Run ``passthrough-a`` ran each stage by hand, at 4 threads, on the final
routed database of run ``rebuild-c`` (``5_5_repair.odb``, which signed off),
its extraction by ``flow/extract.tcl``, and the guides of that stage's edit
(``5_5_repair/5_3_eco_guided.odb``), from commit ``dd18580`` with the
change of commit ``a97e711`` to ``flow/eco.tcl``::

  python3 flow/eco_stage.py --stage-dir DEMO/clock --edit flow/eco_clock.tcl \
    --input 5_5_repair.odb --input-spef 5_5_repair.spef \
    --input-guided 5_5_repair/5_3_eco_guided.odb --output DEMO/clock_out.odb --threads 4

Nothing to repair
-----------------

Every stage ended with code 0, with these lines of its edit session:

- repair (``flow/eco.tcl``)::

    eco: 0 cells added, 0 resized or moved, 0 removed
    eco: nothing to repair

- clock repeater (``flow/eco_clock.tcl``)::

    eco: nothing to repair, no register clock pin over 63.0 ps at SS

- timing round (``flow/eco_timing.tcl``)::

    eco: setup 9.8 ps, hold 5.1 ps, 0 slew and 0 capacitance violations
    eco: nothing to repair

- routing sessions (``flow/eco_route.py``, on an empty list of nets)::

    eco_route: no net to route, the edited database passes through unchanged

Each stage then printed, for example::

  eco_stage: clock_out.odb: nothing to repair, the input passes through unchanged (.../rebuild-c/lanes3/5_5_repair.odb)

and ``cmp`` found the written database and extraction byte for byte equal to
the input's. Each edit session took 2 to 3 minutes after a 40 s guide copy.

Bad inputs
----------

The same stages were given an extraction cut off at 60 MB, and the routing
session a list that names a net the database does not have. Each failed:

- repair, clock repeater and timing round, each::

    [ERROR STA-1670] .../truncated.spef line 2137205, syntax error
    eco_stage: FAIL: flow/eco.tcl ended with code 1

  (``flow/eco_clock.tcl`` and ``flow/eco_timing.tcl`` in the other two)

- routing sessions::

    Error: eco_route.tcl, 139 eco_route: no net no_such_net_0 (5_3_eco_nets.txt)
    eco_route: the session failed for another reason; last lines:

  with code 1.

A crash found on the way
------------------------

The first try of the repair stage on that database stopped in its second
slew repair, after a first slew repair and the setup and hold repairs had
each changed nothing::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_086534_/Y' and net '_034204_' at grid (153615, 162735): found route to 1 pins, expected 2

That net's guides are the global route's, unchanged in every stage
database from the detailed route on, so the cause lies in the resizer's
state after its repairs, as in run ``close-e``. The stage failed as it
should. ``flow/eco.tcl`` now repairs slew a second time only when the timing
repairs changed a cell, and the rerun gave the pass-through above. A
repair stage that changes cells still runs the second slew repair, as run
``rebuild-c``'s did without this error.

Not shown here: a stage that edits and then needs timing rounds. The clean
rebuild of release 1.0.1 runs them on its own routed database.
