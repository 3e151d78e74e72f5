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
