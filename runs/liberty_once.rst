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
