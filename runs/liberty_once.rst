Runs once-early-a and once-early-b: each SRAM view read once at every corner
============================================================================

The sign-off configuration (``signoff/mce.toml``) named the four SRAM macros
by name alone, and its corners listed the flow's graded copies of the SRAM
views beside the standard cells. For a kit macro named alone, the sign-off
reads the kit's own Liberty file as well, so at every corner each SRAM cell
was defined twice: once in the graded copy (``build/lib/asap7``) and once in
the kit's file of the same name. The two differ in one line,
``default_max_transition`` (0.15 ns in the copy, 0.227 ns in the kit).

Each ``[[macro]]`` entry now names the graded copy as its ``lib``, which
replaces the kit's file, and the corners list only the standard-cell copies.

Both runs are ``signoff run --early`` at 2 jobs on the same database, the
scan-placed database (``3_2_scan.odb``) of run ``once-a``'s build at commit
``df4bdf9``; ``once-early-a`` with the configuration as it stood (a copy under another
file name, not kept, so its lock check counted one item fewer), and
``once-early-b`` with the change.

============================  ==================================  ==================================
Item                          ``once-early-a``                    ``once-early-b``
============================  ==================================  ==================================
Liberty files of the four     8 at each corner: the graded        4 at each corner: the graded
SRAMs in each timing session  copies, then the kit's files        copies
OpenSTA warnings in each      ``STA-1140`` (library already       none
session                       exists), once for each SRAM
Lines of the session's table  16 in each session: every SRAM      8 in each session: once for each
(``sta.tsv``) that name an    derate on two library cells         library cell
SRAM library cell
Verdict                       SIGNOFF PARTIAL, 5 checks passed    SIGNOFF PARTIAL, 5 checks passed
Figures                       62,022 timed endpoints, 16          the same
                              exceptions over 2,622 endpoints
============================  ==================================  ==================================

The six timing sessions (``func`` and ``shift`` at SS, TT and FF) of
``once-early-b`` list ``fakeram7_128x64.lib``, ``fakeram7_256x32.lib``,
``fakeram_256x64.lib`` and ``fakeram_256x128.lib`` from ``build/lib/asap7``
and no other SRAM view. The checks that the early run makes passed in both
runs with the same item counts, apart from the lock.

Run once-a: the layout rebuilt and signed off with the changed configuration
----------------------------------------------------------------------------

The build host was new, with an empty build folder, so no layout was at
hand. Run ``once-a`` is ``make NUM_CORES=12 gds`` from commit ``df4bdf9``
(the flow reads no sign-off file, so commit ``f916a0f`` builds the same),
followed by ``signoff run signoff/mce.toml -j 8 --record`` from commit
``85c520c`` beside ``make -k NUM_CORES=3 scan-sim xprop-sim checks``, which
is what ``make signoff SIGNOFF_ARGS=--record`` runs one after the other.

Every stage gave the figures of runs ``mend-a`` (up to the detailed route)
and ``mend-b`` (from the repair stage on), and the picture of the routed
cells (``flow/picture.tcl`` on ``6_final.odb``) is byte for byte
``route_mend_b.png``:

======================  ===========  ============================================
Stage                   Time         Result
======================  ===========  ============================================
Synthesis to placement  11 min       scan-placed database at 10 min
Clock tree, repair      5 min
Global route            16 min       0 overflow; 1,670 hold buffers in all;
                                     setup +23.7 ps at SS, hold +4.9 ps at FF
Detailed route          51 min       18 passes: 30,268, 4,101, 2,598, 89, 27,
                                     27, then 3 for six passes, 1 for five, 0;
                                     peak 32.2 GB
Repair stage            75 min       edit 177 s; four routing sessions, 68 min
                                     (DRT-1231 on the same four pins as in
                                     ``mend-b``); timing round: setup +10.7 ps
                                     at SS, hold +3.9 ps at FF
Clock repeater stage    104 min      one repeater on ``clknet_0_clk_regs``
                                     ahead of ``clkbuf_split_84`` (116.8 ps at
                                     SS, 116.4 um from its driver); three
                                     routing sessions, 57 min; timing round 1:
                                     setup +27.0 ps, hold -0.8 ps, 10 hold
                                     buffers, two sessions, 39 min; round 2:
                                     setup +27.0 ps, hold +5.0 ps
Timing stage            2 min        setup +27.0 ps at SS, hold +5.0 ps at FF;
                                     input passed through
Final, fill, GDS        1 min
======================  ===========  ============================================

Sign-off (38 min at 8 jobs, 06:06 to 06:44): SIGNOFF PASS mce, 28 checks passed, in both
modes at every corner; figures recorded in ``runs/signoff.csv``:

- setup +27.0 ps at SS, hold +5.0 ps at FF (+8.8 ps at TT, +19.2 ps at SS),
  clock skew 65.6 ps, port registers' arrival 30.7 ps from the mean, IR
  drop 1.47%, and the other timing and area figures as in ``mend-b``;
- power 137.77 mW at TT on the workload, against 137.38 mW in ``mend-b``
  (+0.3%, within the record's 2%; 110.39 mW of it in the SRAMs); the cause
  of the difference was not looked into;
- every timing session read the four SRAM views from ``build/lib/asap7``
  alone, and no log of the run holds ``STA-1140`` or names the kit's SRAM
  Liberty files.

The project's checks beside it: scan-sim 32 of 32 chains, xprop-sim 14 of
14 outputs known, clock slew 55.4 ps at SS (limit 70), SLVT share 3.17%,
utilization, outline and floorplan checks passed; the clock layer check
failed as on ``mend-b``, 1,536 shapes on 137 trunk and 57 leaf nets
(``signoff/pending``), so ``make signoff`` would end with an error after
the SIGNOFF PASS line.
