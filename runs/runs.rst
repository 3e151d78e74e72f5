Implementation runs
===================

Every run is built by ``make`` from the commit given. Timing is at the aged SS
corner with the derates and uncertainty of the functional constraints, hold at
FF. Figures before the clock tree use ideal clocks and placement parasitics.
The SRAM views are typical only, so every path through an SRAM is an estimate.
Overflow is the global placer's routing overflow estimate up to placement, and the global router's total overflow from then on. Cells are the
standard-cell area without taps.

==================  =====  ==================  ========  ========  =========  ========  ====  ===========  ========================
Run                 LANES  Stage               WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC   Cells (um2)  Record
==================  =====  ==================  ========  ========  =========  ========  ====  ===========  ========================
synth-l4            4      synthesis           n/a       n/a       n/a        n/a       n/a   12,066       ``synth_lanes.rst``
synth-l3            3      synthesis           n/a       n/a       n/a        n/a       n/a   11,009       ``synth_lanes.rst``
gp-l4-a             4      global placement    stopped   stopped   n/a        n/a       n/a   n/a          ``scan_enable_tree.rst``
gp-l4-b             4      global placement    +118      0         n/a        n/a       n/a   n/a          ``scan_enable_tree.rst``
place-l3-a          3      detailed placement  -9.8      -66       -17.8      n/a       n/a   12,892       none (earlier scripts)
ci-l3               3      global placement    +84       0         n/a        3.56      n/a   11,902       ``ci_checks.rst``
place-l3            3      detailed placement  +81       0         -16.6      n/a       n/a   11,909       ``place_lanes3.rst``
cts-l3-a            3      clock tree          stopped   stopped   -134.6     n/a       n/a   n/a          ``cts_lanes3.rst``
cts-l3              3      clock tree          +3.1      0         -4.2       n/a       n/a   n/a          ``cts_lanes3.rst``
grt-l3-a            3      global route        stopped   stopped   n/a        461       n/a   n/a          ``route_lanes3.rst``
grt-l3-b            3      global route        stopped   stopped   n/a        n/a       n/a   n/a          ``route_lanes3.rst``
grt-l3              3      global route        +1.5      0         +3.9       0         n/a   n/a          ``route_lanes3.rst``
drt-l3-a            3      detailed route      failed    failed    n/a        n/a       n/a   n/a          ``route_lanes3.rst``
drt-l3-b            3      detailed route      failed    failed    n/a        n/a       n/a   n/a          ``route_lanes3.rst``
drt-l3-c            3      detailed route      failed    failed    n/a        n/a       n/a   n/a          ``route_lanes3.rst``
drt-l3-d            3      detailed route      stopped   stopped   n/a        n/a       n/a   n/a          ``route_lanes3.rst``
signoff-grt         3      sign-off            error     error     error      n/a       n/a   13,150       ``signoff_grt.rst``
synth-l3-b          3      synthesis           n/a       n/a       n/a        n/a       n/a   10,541       ``rtl_check.rst``
rtl-fp              3      RTL comparison      n/a       n/a       n/a        n/a       n/a   n/a          ``rtl_check.rst``
rtl-fp2             3      RTL comparison      n/a       n/a       n/a        n/a       n/a   n/a          ``rtl_check.rst``
place-l3-b          3      detailed placement  +79.5     0         -17.0      n/a       n/a   11,954       ``cts_lanes3.rst``
cts-l3-b            3      clock tree          +10.4     0         +1.5       n/a       n/a   n/a          ``cts_lanes3.rst``
grt-l3-c            3      global route        +0.7      0         +5.0       0         n/a   n/a          ``route_lanes3.rst``
drt-l3-e            3      detailed route      n/a       n/a       n/a        n/a       12    n/a          ``route_lanes3.rst``
signoff-drt         3      sign-off            -17.6     -154.6    -5.7       n/a       12    n/a          ``signoff_drt.rst``
eco-l3-a            3      repair, routed      stopped   stopped   n/a        n/a       n/a   n/a          ``signoff_drt.rst``
eco-l3-b            3      repair, routed      stopped   stopped   n/a        n/a       n/a   n/a          ``signoff_drt.rst``
grt-fix-a           3      global route copy   n/a       n/a       n/a        n/a       n/a   n/a          ``signoff_drt.rst``
clean-a             3      detailed placement  +23.6     0         -17.6      n/a       n/a   11,936       ``clean_a.rst``
clean-a             3      clock tree          -0.3      -0.7      -1.4       n/a       n/a   n/a          ``clean_a.rst``
clean-a             3      global route        +5.3      0         -4.4       0         n/a   n/a          ``clean_a.rst``
clean-a             3      detailed route      n/a       n/a       n/a        n/a       0     n/a          ``clean_a.rst``
clean-a             3      sign-off            -4.6      -5.5      -12.0      n/a       0     13,337       ``clean_a.rst``
grt-l3-d            3      global route        +17.4     0         +0.7       0         n/a   n/a          ``clean_a.rst``
eco-a               3      repair, routed      stopped   stopped   n/a        n/a       n/a   n/a          ``clean_a.rst``
tree-a              3      clock tree          -0.1      -0.1      -1.6       n/a       n/a   n/a          ``tree_balance.rst``
tree-b              3      clock tree          +1.8      0         -1.8       n/a       n/a   n/a          ``tree_balance.rst``
tree-c              3      clock tree          +4.3      0         +1.3       n/a       n/a   n/a          ``tree_balance.rst``
tree-d              3      clock tree          +2.9      0         +0.7       n/a       n/a   n/a          ``tree_balance.rst``
tree-e              3      clock tree          stopped   stopped   n/a        n/a       n/a   n/a          ``tree_balance.rst``
tree-f              3      clock tree          +11.5     0         +2.7       n/a       n/a   n/a          ``tree_balance.rst``
tree-g              3      clock tree          +5.3      0         +1.9       n/a       n/a   n/a          ``tree_balance.rst``
eco-b               3      repair, routed      stopped   stopped   n/a        n/a       n/a   n/a          ``close_a.rst``
eco-c               3      repair, routed      stopped   stopped   n/a        n/a       n/a   n/a          ``close_a.rst``
close-a             3      clock tree          +3.6      0         +2.8       n/a       n/a   n/a          ``tree_balance.rst``
close-a             3      global route        +9.6      0         +5.0       0         n/a   n/a          ``close_a.rst``
close-a             3      detailed route      n/a       n/a       n/a        n/a       0     n/a          ``close_a.rst``
close-a             3      sign-off            +1.1      0         +0.4       n/a       0     12,798       ``close_a.rst``
eco-d               3      repair, routed      stopped   stopped   n/a        n/a       n/a   n/a          ``close_a.rst``
eco-e               3      repair, routed      failed    failed    -3.0       n/a       n/a   n/a          ``close_a.rst``
eco-f               3      repair, routed      failed    failed    -3.0       n/a       n/a   n/a          ``close_a.rst``
close-b             3      clock tree          +3.7      0         +2.8       n/a       n/a   n/a          ``close_b.rst``
close-b             3      global route        -3.2      -3.2      -5.7       0         n/a   n/a          ``close_b.rst``
eco-g               3      repair, routed      stopped   stopped   -3.0       n/a       n/a   n/a          ``close_b.rst``
clkfirst-a          3      clock route only    stopped   stopped   n/a        n/a       n/a   n/a          ``close_b.rst``
close-b             3      detailed route      n/a       n/a       n/a        n/a       0     n/a          ``close_b.rst``
close-b             3      repair, routed      -10.6     n/a       -13.1      n/a       1     n/a          ``close_b.rst``
close-b             3      sign-off            -10.6     -73.0     -11.5      n/a       1     12,848       ``close_b.rst``
eco-h               3      repair, routed      stopped   stopped   n/a        n/a       n/a   n/a          ``close_b.rst``
eco-h2              3      repair, routed      ended     ended     n/a        n/a       1     n/a          ``close_b.rst``
eco-t               3      repair, routed      stopped   stopped   n/a        n/a       n/a   n/a          ``close_c.rst``
eco-r               3      repair only         -10.6     n/a       -13.1      0         n/a   n/a          ``close_c.rst``
close-c             3      repair, routed      +5.4      0         +3.8       0         0     n/a          ``close_c.rst``
close-c             3      sign-off            +5.4      0         +3.8       n/a       0     12,858       ``close_c.rst``
close-d             3      clock repeater      n/a       n/a       -3.1       0         0     n/a          ``close_d.rst``
close-d             3      sign-off            +5.4      0         -3.1       n/a       0     12,858       ``close_d.rst``
close-e             3      hold stage          +5.4      0         +5.0       0         0     n/a          ``close_e.rst``
release-a           3      sign-off            +5.4      0         +5.0       n/a       0     12,859       ``release_a.rst``
handoff-release-a   3      hand-off views      n/a       n/a       n/a        n/a       n/a   n/a          ``model_check.rst``
release-b           3      release sign-off    stopped   stopped   stopped    n/a       n/a   n/a          none (host shut down)
rebuild-a           3      detailed placement  +23.6     0         -17.6      n/a       n/a   11,936       ``rebuild_a.rst``
rebuild-a           3      clock tree          +3.7      0         +2.8       n/a       n/a   n/a          ``rebuild_a.rst``
rebuild-a           3      global route        +3.0      0         -0.9       0         n/a   n/a          ``rebuild_a.rst``
rebuild-a           3      clock route only    n/a       n/a       n/a        n/a       0     n/a          ``rebuild_a.rst``
rebuild-a           3      signal route, held  stopped   stopped   n/a        n/a       560   n/a          ``rebuild_a.rst``
rebuild-a           3      detailed route      n/a       n/a       n/a        n/a       0     n/a          ``rebuild_a.rst``
rebuild-a           3      repair, routed      +5.6      0         -9.4       0         0     n/a          ``rebuild_a.rst``
rebuild-a           3      clock repeater      n/a       n/a       n/a        0         0     n/a          ``rebuild_a.rst``
rebuild-a           3      hold stage          +5.7      0         +5.0       0         0     n/a          ``rebuild_a.rst``
rebuild-a           3      sign-off (FAIL)     +4.9      0         +4.7       n/a       0     12,932       ``rebuild_a.rst``
grt-m6-a            3      global route        +21.2     0         +5.0       0         n/a   n/a          ``grt_m6.rst``
rebuild-b           3      global route        +21.2     0         +5.0       0         n/a   n/a          ``grt_m6.rst``
rebuild-b           3      detailed route      stopped   stopped   n/a        n/a       n/a   n/a          ``rebuild_c.rst``
rebuild-c           3      detailed route      n/a       n/a       n/a        n/a       0     n/a          ``rebuild_c.rst``
rebuild-c           3      repair, routed      +9.5      0         +3.0       0         0     n/a          ``rebuild_c.rst``
rebuild-c           3      clock repeater      n/a       n/a       n/a        0         0     n/a          ``rebuild_c.rst``
rebuild-c           3      hold stage          +9.8      0         +5.1       0         0     n/a          ``rebuild_c.rst``
rebuild-c           3      sign-off (PASS)     +9.8      0         +5.1       n/a       0     12,775       ``rebuild_c.rst``
handoff-rebuild-c   3      hand-off views      n/a       n/a       n/a        n/a       n/a   n/a          ``model_check.rst``
release-c           3      release sign-off    +9.8      0         +5.1       n/a       0     12,775       ``rebuild_c.rst``
clean-b             3      sign-off (FAIL)     -7.7      -19.2     +4.8       n/a       0     n/a          ``tree_split.rst``
tree-e              3      clock tree          n/a       n/a       n/a        n/a       n/a   n/a          ``tree_split.rst``
tree-f              3      clock tree          n/a       n/a       n/a        n/a       n/a   n/a          ``tree_split.rst``
tree-g              3      clock tree          stopped   stopped   n/a        n/a       n/a   n/a          ``tree_split.rst``
tree-h              3      clock tree          n/a       n/a       n/a        n/a       n/a   n/a          ``tree_split.rst``
tree-i              3      clock tree          n/a       n/a       n/a        n/a       n/a   n/a          ``tree_split.rst``
tree-j              3      clock tree          n/a       n/a       n/a        n/a       n/a   n/a          ``tree_split.rst``
tree-k              3      clock tree          +19.1     0         +3.9       n/a       n/a   n/a          ``tree_split.rst``
passthrough-a       3      repair stages       +9.8      0         +5.1       n/a       n/a   n/a          ``passthrough.rst``
route-bounded       gcd    detailed route      n/a       n/a       n/a        n/a       n/a   n/a          ``route_bounded_trial.rst``
route-bounded-m6    gcd    detailed route      n/a       n/a       n/a        n/a       n/a   n/a          ``route_bounded_trial.rst``
grt-k               3      global route        +21.4     0         +5.0       0         n/a   n/a          ``tree_split.rst``
rebuild-d           3      detailed placement  +60.4     0         -16.4      n/a       n/a   12,003       ``rebuild_d.rst``
rebuild-d           3      clock tree          +19.1     0         +4.1       n/a       n/a   n/a          ``rebuild_d.rst``
rebuild-d           3      global route        +20.5     0         +5.0       0         n/a   n/a          ``rebuild_d.rst``
rebuild-d           3      detailed route      n/a       n/a       n/a        n/a       0     n/a          ``rebuild_d.rst``
rebuild-d           3      repair, routed      +38.0     0         +4.4       0         0     n/a          ``rebuild_d.rst``
rebuild-d           3      clock repeater      +38.0     0         +4.4       0         0     n/a          ``rebuild_d.rst``
rebuild-d           3      timing stage        +38.0     0         +4.4       0         0     n/a          ``rebuild_d.rst``
rebuild-d           3      sign-off (PASS)     +38.0     0         +4.4       n/a       0     12,816       ``rebuild_d.rst``
handoff-rebuild-d   3      hand-off views      n/a       n/a       n/a        n/a       n/a   n/a          ``model_check.rst``
release-d           3      release sign-off    +38.0     0         +4.4       n/a       0     12,816       ``rebuild_d.rst``
route-windows       n/a    trunk route         n/a       n/a       n/a        n/a       0     n/a          ``route_windows.rst``
route-twice         n/a    detailed route      n/a       n/a       n/a        n/a       0     n/a          ``route_windows.rst``
clkwin-a            3      trunk route         n/a       n/a       n/a        n/a       0     n/a          ``route_windows.rst``
clkwin-b            3      trunk route         n/a       n/a       n/a        n/a       0     n/a          ``route_windows.rst``
clkwin-b            3      signal pass         n/a       n/a       n/a        n/a       0     n/a          ``route_windows.rst``
clkwin-b            3      leaf pass           n/a       n/a       n/a        n/a       open  n/a          ``route_windows.rst``
mend-a              3      detailed placement  +39.6     0         -12.5      n/a       n/a   12,004       ``mend_a.rst``
mend-a              3      clock tree          +7.7      0         0.0        n/a       n/a   n/a          ``mend_a.rst``
mend-a              3      global route        +23.7     0         +4.9       0         n/a   n/a          ``mend_a.rst``
mend-a              3      detailed route      n/a       n/a       n/a        n/a       0     n/a          ``mend_a.rst``
mend-a              3      repair, routed      +10.5     0         +3.8       0         0     n/a          ``mend_a.rst``
mend-a              3      sign-off (PASS)     +10.5     0         +3.8       n/a       0     12,837       ``mend_a.rst``
mend-a-repeat       3      clock repeater      +27.0     0         +0.1       0         0     n/a          ``mend_a.rst``
mend-b              3      repair, routed      +10.7     0         +3.9       0         0     n/a          ``mend_b.rst``
mend-b              3      clock repeater      +27.0     0         +5.0       0         0     n/a          ``mend_b.rst``
mend-b              3      sign-off (PASS)     +27.0     0         +5.0       n/a       0     12,838       ``mend_b.rst``
handoff-mend-b      3      hand-off views      n/a       n/a       n/a        n/a       n/a   n/a          ``model_check.rst``
once-early-a        3      early sign-off      n/a       n/a       n/a        n/a       n/a   n/a          ``liberty_once.rst``
once-early-b        3      early sign-off      n/a       n/a       n/a        n/a       n/a   n/a          ``liberty_once.rst``
once-a              3      global route        +23.7     0         +4.9       0         n/a   n/a          ``liberty_once.rst``
once-a              3      detailed route      n/a       n/a       n/a        n/a       0     n/a          ``liberty_once.rst``
once-a              3      repair, routed      +10.7     0         +3.9       0         0     n/a          ``liberty_once.rst``
once-a              3      clock repeater      +27.0     0         +5.0       0         0     n/a          ``liberty_once.rst``
once-a              3      sign-off (PASS)     +27.0     0         +5.0       n/a       0     12,838       ``liberty_once.rst``
==================  =====  ==================  ========  ========  =========  ========  ====  ===========  ========================

Run ``place-l3-a`` went through the same stages at three lanes with the
scripts as they stood before the scan-enable tree and the 3:2 die. Its worst
setup paths were window-bank addresses and warp tile buffers 5 to 10 ps short
after repair, and it showed that the scan plan fits once the lane trees were
registered every two levels. Run ``place-l3`` replaces it.


From the clock tree on, timing is on propagated clocks. Run ``cts-l3-a`` fed
the SRAM clocks from far leaf buffers and was stopped in hold repair, and
``grt-l3-a`` was stopped at three congestion iterations in a copy (the figure
given) and after 56 minutes in the full run. The cell area of ``signoff-grt``
is the sign-off command's own figure, which counts the clock tree, the repair
buffers and the 8,123 hold buffers.

Runs ``rtl-fp`` and ``rtl-fp2`` are the sign-off RTL comparison alone, on the
floorplan database of the netlist of run ``synth-l3-b``. From run
``place-l3-b`` on, the floorplan is exactly 3:2 with the macros on the M4
track grid. The DRC column of ``drt-l3-e`` and ``signoff-drt`` counts the
router's own spacing misses; the sign-off DRC deck passed. ``signoff-drt``
timed the detailed route with extracted parasitics, and its hold figure is at
FF. Runs ``eco-l3-a`` (killed for memory) and ``eco-l3-b`` (stopped with 1.2
million router violations in its first pass) wrote no database.

Run ``clean-a`` is ``make signoff`` from a clean checkout of commit
``a628ead``: every stage from the graded libraries to the GDS, then the whole
sign-off run and the project's checks. Its clock-tree TNS is the tree
stage's report, whose TNS figure was printed 1e12 times too large until the
next commit (-723,754,392,645.1 for -0.72 ps). ``grt-l3-d`` is the tree and
global route of the same placement without the tree builder's dummy loads;
``eco-a`` was stopped in its detailed route to free memory.


Runs ``tree-a`` to ``tree-g`` build the tree stage and its repair on the
placement of ``clean-a`` from copies of the tree script with one change each
(``tree_balance.rst``); they were not run through ``make``. Run ``close-a``
is ``make`` from commit ``657f57b`` on, in a build cache that held
``clean-a``'s results up to placement, so it starts at the tree stage.
``eco-b`` and ``eco-c`` ran the repair stage on the routed database of
``clean-a`` and were stopped in the first pass of their detailed route.

Run ``close-b`` is ``make`` from commit ``aded5ad`` on (the repair stage
from ``7f01e2f``), in the build cache of ``close-a``, so it starts at the
tree stage, whose scripts had changed (scan chains in tree order, scan
output buffers at their pins, leaf nets over 60 um split). Its global-route
figures were written by ``flow/report_route.tcl`` in a session of its own on
the stage's database, since the stage's own report stopped after its first
line. ``eco-g`` ran the repair stage of ``7f01e2f`` on the detailed route of
``close-a`` and was stopped in its second routing session, past the point
where the first had stopped. ``clkfirst-a`` routed the clock nets alone on
the global route of ``close-a`` and was stopped in its first pass. The
``close-b`` repair row gives the slacks that the stage started from on its
own extraction and the one violation its router ended with; the stage wrote
no database, and the sign-off row is the detailed route filled without it.
``eco-h`` is the routing session again on ``close-b``'s repaired database,
with the net of that violation routed again; the memory limit killed it at
70% of its first pass, beside the sign-off run. ``eco-h2`` is the same
session again; its DRC column is the router's count after pass 16, when
the record was written.
``eco-h2`` ended with the session: its last count was one violation at pass
23, and it wrote no database. ``eco-t`` tried the continuing routing session
of commit ``c21abd8`` on ``close-b``'s detailed route and was stopped at 30%
of its first pass; ``eco-r`` is the repair session of the same commit alone
(its row gives the slacks it started from). Run ``close-c`` is ``make
signoff`` from commit ``c21abd8`` in ``close-b``'s cache, which starts at the
repair stage: its repair row gives the slacks of ``make report-eco`` on the
stage's own extraction and the router's final count, its sign-off row the
sign-off command's figures (hold is the FF corner; TNS 0).
Run ``close-d`` is ``make signoff`` from commit ``1d2a684`` in the same
cache, which starts at the clock repeater stage; its stage row gives the
hold at the register behind the repeater on the stage's database with the
flow's extraction, and the router's final count.
Run ``close-e`` is ``make signoff`` from commit ``bd3794c`` in the same
cache, which starts at the hold stage after the repeater; its row gives the
slacks of that stage's hold repair on the repeater stage's extraction (new
nets estimated) and the last routing session's count. Its sign-off was
stopped after the slack check, whose only failure was the stale hold row.
Run ``release-a`` is ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit ``3ceca6d``, whose build folder was the same cache: no
stage was rebuilt, and its row is the recorded sign-off (SIGNOFF PASS).
Run ``handoff-release-a`` is ``make -j2
handoff`` and the model check on the layout of ``release-a``, in the same
clean checkout. Run ``release-b`` is ``signoff run signoff/mce.toml
--release`` in a clean checkout of ``87cf6e3`` on the same layout; every
check it had reached had passed, through the power check at 1,408 s, when
the build host was shut down, and its verdict was lost with the host.
Run ``rebuild-a`` is ``make NUM_CORES=12`` from an empty build folder on a
replaced build host, through the clock-first detailed route of commit
``e0454e3``, whose signal route was stopped at 560 router violations, and
on from the global route with the release's detailed route (commit
``0730ba2``), then from commit ``523b910`` through the repeater and hold
stages to sign-off: SIGNOFF FAIL, the port registers' clock arrival
64.6 ps from the mean at SS (limit 50), and the project's clock slew
check at 102.5 ps (limit 70), both from clock nets that its global route
took around the lower band's SRAMs. Run ``grt-m6-a`` is the global route
stage on ``rebuild-a``'s tree with M6-M7 at full capacity, in a scratch
folder; commit ``0228727`` takes its setting into the flow, and run
``rebuild-b`` (``make NUM_CORES=12 signoff`` from commit ``0aca271``)
starts from there. Run ``ci-f`` is ``bash .ci/run`` in a clean clone of commit
``e0454e3`` with an empty home folder, at the lowest priority beside
``rebuild-a``'s signal route: it passed in 26 min 02 s. Run ``ci-g``, the
same in a clean clone of commit ``0228727`` beside ``rebuild-b``'s global
route, passed in 25 min 51 s. Run ``rebuild-b``'s global route repeated
``grt-m6-a``'s figures (setup +21.2 ps, hold +5.0 ps, 2,080 hold
buffers, no overflow) in 28.5 minutes; its detailed route left 29,438
violations after the first pass (``rebuild-a``: 30,693), 4,634 after the
second, and died in its third pass with the session that ran it. Run
``rebuild-c`` is the same ``make NUM_CORES=12 signoff
SIGNOFF_ARGS=--record`` in a clean clone of commit ``07007dc`` (documents
only since ``0aca271``) on the same build folder; it starts at the detailed
route, since the global route's inputs were unchanged. It gave SIGNOFF
PASS. Run ``handoff-rebuild-c`` is ``make -j2 handoff`` and the model checks
in the same clone on that layout, and run ``release-c`` is ``signoff run
signoff/mce.toml --release`` in a clean clone of commit ``1b5071a`` (the
record added) on the same build folder: SIGNOFF PASS with the record, 29
checks passed.

Run ``clean-b`` is ``make NUM_CORES=12 signoff`` in a clean clone of release
1.0 on another build host of the same kind; its figures are those of that
host's logs, and the tree record gives its cause. Runs ``tree-e`` to
``tree-k`` each rebuilt only the tree stage of the clean rebuild of release
1.0.1 and were stopped once read, apart from ``tree-k``, whose tree that
rebuild kept (its figures are the tree repair's, ``4_cts.rpt``). Run
``passthrough-a`` ran the repair stages by hand on ``rebuild-c``'s final
database, and runs ``route-bounded`` and ``route-bounded-m6`` (with the M6
tracks moved) ran on the flow's small example block. Run ``grt-k`` is the
global route of the clean rebuild on ``tree-k``'s tree; it was stopped in
the detailed route because the placer had left the buffers of
``m_axi_awaddr`` 95 um from their pins (168.8 ps of port slew at SS), and
detailed placement now moves every port buffer beside its pin.

Run ``rebuild-d`` is ``make NUM_CORES=12 signoff SIGNOFF_ARGS=--record`` in
a clean clone with an empty build folder and home folder, brought forward
to commit ``947a705`` as the tree stage and the port buffers were fixed;
make started again at the first stage whose inputs had changed. It gave
SIGNOFF PASS for release 1.0.1.

Runs ``route-windows`` and ``route-twice`` ran on the flow's small example
block. Runs ``clkwin-a`` and ``clkwin-b`` route the block's clock trunk
alone inside pin windows, on ``rebuild-d``'s global route; their DRC column
is the router's violations at the end of each session, and no sign-off was
run on them.

Run ``mend-a`` lays out the mended RTL with release 1.0.1's flow from an
empty build folder on a new build host; its repair stage was finished by
hand after its sixth routing session stopped, and its signed-off layout
fails the project's clock slew check. Run ``mend-a-repeat`` reran the clock
repeater stage on it with trunk nets included and stopped in its timing
round on a script error, before routing.

Run ``mend-b`` is ``make NUM_CORES=12 gds`` in ``mend-a``'s build folder
from commit ``063889c``, whose repair stages route again the nets near a
pin without access point; make started at the repair stage, which ran
through without a step by hand, and the clock repeater stage put one
repeater on the root net. Its layout gave SIGNOFF PASS and passes the
project's clock slew check; the clock layer check fails. Run
``handoff-mend-b`` wrote the hand-off views of that layout and ran the
model checks.

Runs ``once-early-a`` and ``once-early-b`` are early sign-off runs on the
scan-placed database of run ``once-a``'s build, before and after the SRAM
views were named in the macro entries of the sign-off configuration, so
that each is read once at every corner.

Run ``once-a`` is ``make NUM_CORES=12 gds`` from an empty build folder on a
new build host, then the whole sign-off with each SRAM view read once at
every corner and the project's checks. Every stage gave the figures of
``mend-a`` and ``mend-b``, and it gave SIGNOFF PASS; the clock layer check
fails on it.
