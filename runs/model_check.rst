Hand-off views and their model check
====================================

Run ``handoff-clean-a`` is ``make handoff`` with the scripts of commit
``44f22fb`` on the routed and filled layout of run ``clean-a`` (its
``6_final.odb`` and ``6_final.gds``, made from commit ``a628ead``), followed
by ``make model-check-handoff`` at SS and at FF, ``make
model-check-handoff-broken`` and ``make handoff-broken``. The layout was not
rebuilt: the tree stage's script has changed since ``clean-a``, so make was
told to take the two files as they are (``-o``). Every tool session ran at 4
threads. ``make -j2 handoff`` took 10 minutes from an empty
``build/handoff``. Note that ``clean-a`` is not signed off, so the views carry
its open misses (setup -4.6 ps at SS and hold -12.0 ps at FF inside the block,
and the slew of ``scan_out[29]``).

Views
-----

The abstract check passed every item on the rewritten LEF::

    pass: every one of the 834 ports has a pin
    pass: every pin has the layout's direction, use, layer and shape
    pass: every signal pin is on the die edge
      65 signal pin shapes on the north edge, M5
      679 signal pin shapes on the south edge, M5
      88 signal pin shapes on the west edge, M4
    pass: VDD is a power pin on M9 only
    pass: obstruction covers the die on M1
    pass: no obstruction on M9 over the supply pins

``write_abstract_lef -bloat_occupied_layers`` covers only the bounding box
of the shapes, which ends at x = 245.43 um on a die of 248.67 um, and it adds
the implant layers. ``flow/handoff_lef.py`` replaces its obstructions with
the whole die on M1 to M8.

Both written constraint files read in a plain OpenSTA session from the
hand-off netlist and parasitics without a warning, and gave the same clocks,
set-up warnings and port slack at SS and FF as the project's constraints read
in OpenROAD (841 items in func, 19,410 in shift, none different). The
parasitics that OpenROAD extracted equal the sign-off's ``SS.spef`` of run
``clean-a`` apart from the date line, and the GDS is the flow's file.

The grade script failed its first repeat: 24 of the 34 copies, every
compressed one, differed in their bytes, while their decompressed content was
the same. The gzip header held the name of the script's temporary file
(``.grade.0fsllvyx`` and ``.grade.pwekof0j`` for the same library). With the
copy's own name there, two runs gave the same 34 files, with the content of
the build's copies.

Model check
-----------

The SS model and its early copy are read as the maximum and minimum library
of the block's one instance in a top netlist, with the LEF, in OpenROAD. Each
port has a zero delay against its clock, no uncertainty, the constraints'
driving cell at the inputs and 4 fF at the outputs. The flat reference is the
routed block in OpenSTA with the extracted parasitics and the func
constraints, derates included. A group fails beyond 5 ps unless it is listed
with a reason; none needed one.

=========  =====================  =====  =========  ==========  ==========  =====================  =======
Group      Figure                 Ports  Flat (ps)  Model (ps)  Difference  Largest at one port    Verdict
=========  =====================  =====  =========  ==========  ==========  =====================  =======
AXI read   setup                  262    68.7       68.0        -0.7        +3.8 m_axi_rdata[48]   within
AXI read   hold                   262    236.9      236.6       -0.3        -6.0 m_axi_rdata[235]  within
AXI read   clock-to-output        47     608.1      606.7       -1.4        -1.4 m_axi_rready      within
AXI read   early clock-to-output  47     395.5      396.0       +0.4        +0.6 m_axi_arid[1]     within
AXI write  setup                  6      216.1      215.4       -0.7        -0.7 m_axi_wready      within
AXI write  hold                   6      206.3      206.8       +0.6        +0.6 m_axi_bid         within
AXI write  clock-to-output        338    625.9      626.7       +0.8        -2.8 m_axi_awaddr[25]  within
AXI write  early clock-to-output  338    387.3      388.0       +0.7        -1.7 m_axi_awaddr[25]  within
APB        setup                  49     591.5      587.9       -3.5        -3.9 pwdata[2]         within
APB        hold                   49     126.6      127.1       +0.5        -2.5 pwdata[5]         within
APB        clock-to-output        34     411.3      412.1       +0.9        +0.9 prdata[10]        within
APB        early clock-to-output  34     286.8      290.1       +3.3        +3.5 prdata[4]         within
irq        clock-to-output        1      392.8      393.4       +0.7        +0.7 irq               within
irq        early clock-to-output  1      338.3      341.5       +3.3        +3.3 irq               within
scan       setup                  32     66.3       64.2        -2.1        -2.1 scan_in[31]       within
scan       hold                   32     285.4      286.0       +0.7        -2.2 scan_in[25]       within
scan       clock-to-output        32     621.8      619.1       -2.8        -8.2 scan_out[29]      within
scan       early clock-to-output  32     345.3      346.6       +1.3        -6.4 scan_out[29]      within
=========  =====================  =====  =========  ==========  ==========  =====================  =======

The FF views compared the same way within 3.9 ps in every group (setup of
AXI read 7.9 ps flat against 7.4 ps, hold 155.9 against 156.5 ps).

Single ports differ by more than 5 ps where a long net joins the pin inside
the block. The model lumps that net's capacitance at the pin (19.3 fF and
about 3.5 kohm of wire for ``scan_out[29]``), so the top puts its own load at the driver and
its driver into a plain capacitance. ``scan_out[29]`` reads 8.2 ps shorter
in the model at SS (9.1 ps at FF), ``scan_out[24]`` 7.3 ps, and the hold
times of ``m_axi_rdata[235]``, ``[48]`` and ``[95]`` 5.1 to 6.0 ps smaller.
The first two and the hold times are optimistic for the top.

With ``m_axi_rvalid`` left out of a copy of both models, the top read the
block without that pin (OpenROAD warns, ORD-2002 and STA-0201), and the
comparison failed as it must::

    FAIL: AXI read: m_axi_rvalid has no setup time in the model
    FAIL: AXI read: m_axi_rvalid has no hold time in the model

The damaged copies of the abstract (``psel`` deleted, M3 obstruction cut),
of the func constraints (a ``source`` line, one input delay moved by 100 ps)
and of the grade checksums were each rejected.

Earlier models
--------------

Three faults of the first models put groups beyond 5 ps. After
``report_clock_latency`` and ``report_checks`` in the model session, every
clock-to-output arc came out about 8 ps long (607.9 against 600.1 ps at the
first load of ``m_axi_awaddr[26]``), so the session now reports only after
writing. One input slew of 17 ps for every port gave ``pclk`` a faster first
buffer than its driver's 36 to 42 ps allow, and the APB hold times came out
too small; each input now takes the slew that the constraints' driver gives
it. The writer keeps one clock-to-output per arc, the late arrival, so the
top saw outputs 48 to 64 ps later than the flat early arrival; the early
copies carry it.

=========  =====================  ===========  ==========  ==================================
Group      Figure                 Before (ps)  After (ps)  Cause
=========  =====================  ===========  ==========  ==================================
AXI read   clock-to-output        +6.0         -1.4        reports ahead of the writer
AXI write  clock-to-output        +8.5         +0.8        reports ahead of the writer
APB        clock-to-output        +8.4         +0.9        reports ahead of the writer
irq        clock-to-output        +8.3         +0.7        reports ahead of the writer
scan       clock-to-output        +5.8         -2.8        reports ahead of the writer
APB        hold                   -6.8         +0.5        one input slew for every port
AXI read   early clock-to-output  +63.1        +0.4        late arrival only
AXI write  early clock-to-output  +63.7        +0.7        late arrival only
APB        early clock-to-output  +48.3        +3.3        late arrival only
irq        early clock-to-output  +49.8        +3.3        late arrival only
scan       early clock-to-output  +52.9        +1.3        late arrival only
=========  =====================  ===========  ==========  ==================================

The APB and irq clock-to-output figures before were taken with the slews per
port, the early figures with the writer's clock-to-output fixed.

Views of the signed-off layout: run handoff-release-a
-----------------------------------------------------

Run ``handoff-release-a`` is ``make -j2 handoff`` in the clean checkout of
commit ``3ceca6d`` that made run ``release-a`` (``release_a.rst``), with an
empty ``build/handoff`` and the same build cache, so the views are those of
the signed-off layout. Every view of the list was built and every check of
the views passed. ``make model-check-handoff`` at SS then put every group
within 5 ps: AXI read setup, for one, read 2.5 ps flat and 1.7 ps in the
model. The single ports furthest apart were both ``m_axi_rdata[109]``,
setup +7.2 ps and hold -8.7 ps, a pin joined by a long net inside the
block, as ``scan_out[29]`` was above. The whole table, the FF comparison
and the two checks on damaged copies (``make model-check-handoff-broken``
and ``make handoff-broken``) were in the run's log and build folder when the
build host was shut down; they were lost with it, and this record holds
only the figures above. Run ``handoff-rebuild-c`` below gives the table
again on the rebuilt layout.

Views of the rebuilt layout: run handoff-rebuild-c
--------------------------------------------------

Run ``handoff-rebuild-c`` is ``make -j2 NUM_CORES=2 handoff`` in the clean
clone of commit ``07007dc`` that made run ``rebuild-c`` (``rebuild_c.rst``),
with an empty ``build/handoff``, on that run's final database and GDS,
started beside its sign-off; then ``make model-check-handoff`` at SS and at
FF, ``make model-check-handoff-broken`` and ``make handoff-broken``, one
after the other, at 2 threads. The views took 14 minutes. Every check of
the views passed: 834 ports with pins (65 shapes on the north edge on M5,
679 on the south edge on M5, 88 on the west edge on M4), the supplies on M9
only, obstructions over the die on M1 to M8 and none on M9 over the supply
pins; both written constraint files read without an error or a warning and
matched the project's constraints (func 841 items, shift 19,410, none
different); two runs of the grade script gave the same 34 files, with the
content of the build's copies.

The model check at SS::

  =========  =====================  =====  =========  ==========  ==========  =====================  =======
  Group      Figure                 Ports  Flat (ps)  Model (ps)  Difference  Largest at one port    Verdict
  =========  =====================  =====  =========  ==========  ==========  =====================  =======
  AXI read   setup                  262    32.6       31.4        -1.2        +3.2 m_axi_rdata[95]   within
  AXI read   hold                   262    277.8      277.9       +0.1        -4.8 m_axi_rdata[95]   within
  AXI read   clock-to-output        47     572.6      573.0       +0.4        -1.4 m_axi_rready      within
  AXI read   early clock-to-output  47     439.2      439.9       +0.8        +0.8 m_axi_arid[1]     within
  AXI write  setup                  6      118.5      117.7       -0.8        -1.0 m_axi_bvalid      within
  AXI write  hold                   6      244.7      244.8       +0.0        -0.3 m_axi_awready     within
  AXI write  clock-to-output        338    610.2      610.7       +0.5        -3.4 m_axi_awaddr[11]  within
  AXI write  early clock-to-output  338    423.3      424.2       +0.9        -2.0 m_axi_awaddr[11]  within
  APB        setup                  49     589.4      586.0       -3.4        -4.1 pwdata[2]         within
  APB        hold                   49     121.8      122.3       +0.5        -3.3 pwdata[4]         within
  APB        clock-to-output        34     424.5      425.5       +1.0        +1.0 prdata[7]         within
  APB        early clock-to-output  34     285.8      289.3       +3.5        +3.6 prdata[6]         within
  irq        clock-to-output        1      411.9      413.0       +1.1        +1.1 irq               within
  irq        early clock-to-output  1      361.2      364.5       +3.3        +3.3 irq               within
  scan       setup                  32     63.3       62.0        -1.4        -2.9 scan_in[31]       within
  scan       hold                   32     286.1      286.6       +0.5        +1.4 scan_in[31]       within
  scan       clock-to-output        32     614.4      615.3       +0.9        +1.8 scan_out[30]      within
  scan       early clock-to-output  32     372.0      375.2       +3.1        +3.1 scan_out[31]      within
  =========  =====================  =====  =========  ==========  ==========  =====================  =======

and at FF::

  =========  =====================  =====  =========  ==========  ==========  =====================  =======
  Group      Figure                 Ports  Flat (ps)  Model (ps)  Difference  Largest at one port    Verdict
  =========  =====================  =====  =========  ==========  ==========  =====================  =======
  AXI read   setup                  262    -10.6      -11.2       -0.7        +2.4 m_axi_rdata[95]   within
  AXI read   hold                   262    169.7      169.8       +0.1        -3.1 m_axi_rdata[95]   within
  AXI read   clock-to-output        47     320.9      320.4       -0.5        -2.2 m_axi_rready      within
  AXI read   early clock-to-output  47     249.0      249.3       +0.3        -1.3 m_axi_rready      within
  AXI write  setup                  6      43.9       43.4        -0.5        -0.6 m_axi_bvalid      within
  AXI write  hold                   6      162.8      162.9       +0.1        +0.2 m_axi_bid         within
  AXI write  clock-to-output        338    343.2      343.6       +0.4        -4.9 m_axi_awaddr[11]  within
  AXI write  early clock-to-output  338    239.5      239.8       +0.4        -3.7 m_axi_awaddr[11]  within
  APB        setup                  49     315.9      314.6       -1.3        -2.6 pwdata[2]         within
  APB        hold                   49     75.4       76.3        +0.9        -2.1 pwdata[4]         within
  APB        clock-to-output        34     220.6      221.2       +0.6        +0.8 prdata[12]        within
  APB        early clock-to-output  34     156.2      158.0       +1.9        +2.0 pslverr           within
  irq        clock-to-output        1      214.8      215.7       +0.8        +0.8 irq               within
  irq        early clock-to-output  1      188.9      190.9       +2.0        +2.0 irq               within
  scan       setup                  32     51.7       51.5        -0.1        -1.3 scan_in[31]       within
  scan       hold                   32     170.5      170.5       +0.0        +1.5 scan_in[31]       within
  scan       clock-to-output        32     346.6      347.0       +0.4        +1.5 scan_out[30]      within
  scan       early clock-to-output  32     216.8      218.3       +1.5        +1.6 scan_out[30]      within
  =========  =====================  =====  =========  ==========  ==========  =====================  =======

Every group is within 5 ps at both corners; the largest single port is
``pwdata[2]`` at SS (setup 4.1 ps shorter in the model) and
``m_axi_awaddr[11]`` at FF (clock-to-output 4.9 ps shorter), so no port of
this layout differs by more than 5 ps. The AXI read setup time at FF is
negative (-10.6 ps flat, -11.2 ps in the model): at FF the clock's
insertion delay to the capture registers is longer than the data's path
from the pin plus the registers' setup time. The damaged
copies were rejected as before: the models without ``m_axi_rvalid``
(``FAIL: AXI read: m_axi_rvalid has no setup time in the model`` and the
same for hold), the abstract without ``psel`` and with the M3 obstruction
cut, the func constraints with a ``source`` line and with the input delay
of ``m_axi_rvalid`` moved by 100 ps (``1 differ``), and the grade
checksums.

Not checked
-----------

No router has connected to the abstract's pins, which lie under the
obstructions on M4 and M5. The constraint files were read where
``/opt/signoff`` exists; the check holds them to naming no script or
installed path. The ports ``clk``, ``pclk``, ``rst_n``, ``presetn``,
``field_start`` and ``scan_en`` are outside the compared groups. There is no
model of the shift mode and none at TT.

Views of release 1.0.1: run handoff-rebuild-d
---------------------------------------------

Run ``handoff-rebuild-d`` is ``make -j2 NUM_CORES=2 handoff`` in a clean
clone of commit ``3f6e3a2`` (the record of run ``rebuild-d``,
``rebuild_d.rst``) on that run's final database and GDS, with an empty
``build/handoff``, started beside the release run; then ``make
model-check-handoff`` at SS and at FF, ``make model-check-handoff-broken``
and ``make handoff-broken``, one after the other, at 2 threads. The views
took 7 minutes and the four checks 5. Every check of the views passed: 834
ports with pins, the supplies on M9 only, obstructions over the die on M1
to M8 and none on M9 over the supply pins; both written constraint files
read without an error or a warning and matched the project's constraints
(func 841 items, shift 19,390, none different); two runs of the grade
script gave the same files, with the content of the build's copies.

The model check at SS::

  =========  =====================  =====  =========  ==========  ==========  =====================  =======
  Group      Figure                 Ports  Flat (ps)  Model (ps)  Difference  Largest at one port    Verdict
  =========  =====================  =====  =========  ==========  ==========  =====================  =======
  AXI read   setup                  262    -9.0       -10.0       -1.0        -1.5 m_axi_rdata[49]   within
  AXI read   hold                   262    284.3      284.3       +0.0        +0.6 m_axi_rdata[79]   within
  AXI read   clock-to-output        47     592.9      593.5       +0.6        +0.7 m_axi_arcache[0]  within
  AXI read   early clock-to-output  47     449.3      449.9       +0.6        +0.7 m_axi_araddr[5]   within
  AXI write  setup                  6      75.6       74.3        -1.3        -1.3 m_axi_wready      within
  AXI write  hold                   6      240.8      241.0       +0.2        +0.5 m_axi_bvalid      within
  AXI write  clock-to-output        338    658.7      659.4       +0.7        +1.1 m_axi_awaddr[39]  within
  AXI write  early clock-to-output  338    426.2      427.0       +0.7        +0.9 m_axi_wdata[97]   within
  APB        setup                  49     584.5      580.8       -3.7        -4.0 pstrb[2]          within
  APB        hold                   49     124.4      124.7       +0.2        +0.5 paddr[6]          within
  APB        clock-to-output        34     385.8      386.7       +0.9        +0.9 prdata[13]        within
  APB        early clock-to-output  34     262.2      265.6       +3.4        +3.4 prdata[19]        within
  irq        clock-to-output        1      344.1      344.5       +0.4        +0.4 irq               within
  irq        early clock-to-output  1      296.3      299.3       +3.0        +3.0 irq               within
  scan       setup                  32     66.6       64.2        -2.4        -2.4 scan_in[30]       within
  scan       hold                   32     291.9      292.1       +0.1        +1.0 scan_in[31]       within
  scan       clock-to-output        32     612.8      613.3       +0.5        +1.2 scan_out[31]      within
  scan       early clock-to-output  32     363.3      366.4       +3.1        +3.1 scan_out[30]      within
  =========  =====================  =====  =========  ==========  ==========  =====================  =======

and at FF::

  =========  =====================  =====  =========  ==========  ==========  =====================  =======
  Group      Figure                 Ports  Flat (ps)  Model (ps)  Difference  Largest at one port    Verdict
  =========  =====================  =====  =========  ==========  ==========  =====================  =======
  AXI read   setup                  262    -28.5      -29.1       -0.6        -1.0 m_axi_rdata[94]   within
  AXI read   hold                   262    168.3      168.4       +0.0        +0.3 m_axi_rdata[20]   within
  AXI read   clock-to-output        47     328.8      328.8       +0.0        +0.3 m_axi_rready      within
  AXI read   early clock-to-output  47     256.8      257.0       +0.2        +0.4 m_axi_arid[0]     within
  AXI write  setup                  6      14.9       14.2        -0.7        -0.7 m_axi_wready      within
  AXI write  hold                   6      167.0      167.5       +0.5        +0.5 m_axi_bresp[0]    within
  AXI write  clock-to-output        338    361.6      361.9       +0.2        +0.6 m_axi_awaddr[33]  within
  AXI write  early clock-to-output  338    242.2      242.5       +0.3        +0.5 m_axi_wdata[251]  within
  APB        setup                  49     302.9      301.6       -1.3        -2.2 pstrb[1]          within
  APB        hold                   49     77.6       78.1        +0.5        +0.5 paddr[11]         within
  APB        clock-to-output        34     202.7      203.2       +0.5        +0.5 prdata[13]        within
  APB        early clock-to-output  34     144.8      146.3       +1.5        +1.8 pslverr           within
  irq        clock-to-output        1      185.9      186.2       +0.4        +0.4 irq               within
  irq        early clock-to-output  1      161.8      163.5       +1.7        +1.7 irq               within
  scan       setup                  32     58.0       57.4        -0.6        -0.7 scan_in[31]       within
  scan       hold                   32     175.2      176.0       +0.7        +1.2 scan_in[30]       within
  scan       clock-to-output        32     342.8      343.0       +0.2        +0.8 scan_out[30]      within
  scan       early clock-to-output  32     209.4      210.7       +1.2        +1.3 scan_out[31]      within
  =========  =====================  =====  =========  ==========  ==========  =====================  =======

Every group is within 5 ps at both corners, and the largest difference at
one port is 4.0 ps (``pstrb[2]``, APB setup at SS). The model without
``m_axi_rvalid`` and the damaged abstract, constraints and checksums were
each rejected::

  FAIL: AXI read: m_axi_rvalid has no setup time in the model
  FAIL: every one of the 834 ports has a pin: psel
  FAIL: obstruction covers the die on M3: [(0.0, 10.0, 248.67, 165.78)]
  FAIL: build/handoff/broken/mce_func.sdc sources no script and names no installed path
  FAIL: func constraints as written match the originals in clocks, set-up warnings and port slack at both corners (1 differ)

Views of the mended RTL: run handoff-mend-b
--------------------------------------------

Run ``handoff-mend-b`` is ``make -j2 NUM_CORES=2 handoff`` on the layout of
run ``mend-b`` (``mend_b.rst``), then ``make model-check-handoff`` at SS and
at FF, ``make model-check-handoff-broken`` and ``make handoff-broken``, one
after the other, at 2 threads. Its first try stopped at the SS model::

  handoff_model: build/handoff/mce_SS.lib: m_axi_arvalid has a combinational arc, which the early copy does not cover

The mended RTL gates the five AXI valid and ready outputs with ``rst_n`` and
``pready`` with ``presetn``, so the model writer gives those six outputs a
combinational arc from the reset pin. The constraints check no hold from the
reset pins, so the early copy now keeps those arcs' late delays
(commit ``f9f212f``) and still refuses any other combinational arc (seen on
a copy of the SS model with ``rst_n`` renamed ``field_start`` in its arcs)::

  handoff_model: build/handoff/mce_SS_early.lib, clock-to-output of 452 outputs moved to their early arrival; 6 reset-to-output arcs kept at their late delay

The first try had written the abstract and the constraint files, and their
checks passed: 834 ports with pins, the supplies on M9 only, obstructions
over the die on M1 to M8; both constraint files read without an error or a
warning and matched the project's constraints (func 841 items, shift
19,409, none different). The second try wrote the models and the rest.

The model check at SS::

  =========  =====================  =====  =========  ==========  ==========  =====================  =======
  Group      Figure                 Ports  Flat (ps)  Model (ps)  Difference  Largest at one port    Verdict
  =========  =====================  =====  =========  ==========  ==========  =====================  =======
  AXI read   setup                  262    39.9       39.0        -0.8        -1.3 m_axi_rdata[77]   within
  AXI read   hold                   262    264.7      264.7       +0.0        +0.6 m_axi_rdata[151]  within
  AXI read   clock-to-output        47     629.0      629.4       +0.4        +0.6 m_axi_arprot[0]   within
  AXI read   early clock-to-output  47     452.2      452.7       +0.6        +0.8 m_axi_araddr[29]  within
  AXI write  setup                  6      50.8       49.6        -1.2        -1.2 m_axi_wready      within
  AXI write  hold                   6      251.1      251.2       +0.0        +0.4 m_axi_bvalid      within
  AXI write  clock-to-output        338    643.4      643.8       +0.4        +0.9 m_axi_wdata[135]  within
  AXI write  early clock-to-output  338    432.1      432.8       +0.7        +0.8 m_axi_wstrb[1]    within
  APB        setup                  49     499.6      495.3       -4.3        -4.3 paddr[2]          within
  APB        hold                   49     121.5      122.4       +0.9        +1.1 paddr[2]          within
  APB        clock-to-output        34     398.3      399.2       +0.9        +1.1 prdata[29]        within
  APB        early clock-to-output  34     287.0      290.6       +3.6        +3.6 pslverr           within
  irq        clock-to-output        1      375.2      376.0       +0.8        +0.8 irq               within
  irq        early clock-to-output  1      320.5      324.0       +3.5        +3.5 irq               within
  scan       setup                  32     79.1       76.7        -2.5        -2.9 scan_in[31]       within
  scan       hold                   32     281.6      282.1       +0.4        +1.6 scan_in[30]       within
  scan       clock-to-output        32     605.3      605.9       +0.6        +1.6 scan_out[30]      within
  scan       early clock-to-output  32     350.9      354.3       +3.4        +3.4 scan_out[31]      within
  =========  =====================  =====  =========  ==========  ==========  =====================  =======

The model check at FF::

  =========  =====================  =====  =========  ==========  ==========  =====================  =======
  Group      Figure                 Ports  Flat (ps)  Model (ps)  Difference  Largest at one port    Verdict
  =========  =====================  =====  =========  ==========  ==========  =====================  =======
  AXI read   setup                  262    -4.4       -4.8        -0.4        -0.9 m_axi_rdata[83]   within
  AXI read   hold                   262    166.9      166.8       -0.0        +0.5 m_axi_rdata[88]   within
  AXI read   clock-to-output        47     356.5      356.5       -0.1        -0.1 m_axi_araddr[18]  within
  AXI read   early clock-to-output  47     255.8      256.1       +0.2        +0.4 m_axi_araddr[23]  within
  AXI write  setup                  6      11.9       11.6        -0.3        -0.6 m_axi_bid         within
  AXI write  hold                   6      159.2      159.5       +0.3        +0.3 m_axi_bvalid      within
  AXI write  clock-to-output        338    363.6      364.0       +0.3        +0.7 m_axi_awaddr[31]  within
  AXI write  early clock-to-output  338    245.7      245.8       +0.2        +0.5 m_axi_awaddr[5]   within
  APB        setup                  49     248.8      246.4       -2.4        -2.9 pstrb[2]          within
  APB        hold                   49     77.8       78.7        +1.0        +1.3 paddr[2]          within
  APB        clock-to-output        34     212.1      212.9       +0.9        +0.9 pslverr           within
  APB        early clock-to-output  34     155.9      157.9       +2.0        +2.1 pslverr           within
  irq        clock-to-output        1      197.8      198.7       +0.9        +0.9 irq               within
  irq        early clock-to-output  1      172.7      174.8       +2.1        +2.1 irq               within
  scan       setup                  32     63.2       62.2        -1.0        -1.4 scan_in[31]       within
  scan       hold                   32     168.5      168.6       +0.1        +1.9 scan_in[30]       within
  scan       clock-to-output        32     341.9      342.0       +0.1        +1.3 scan_out[30]      within
  scan       early clock-to-output  32     200.9      202.7       +1.8        +1.8 scan_out[31]      within
  =========  =====================  =====  =========  ==========  ==========  =====================  =======

Every group is within 5 ps at both corners; the largest difference at one
port is 4.3 ps (``paddr[2]``, APB setup at SS). The model without
``m_axi_rvalid`` and the damaged abstract, constraints and checksums were
each rejected::

  FAIL: AXI read: m_axi_rvalid has no setup time in the model
  FAIL: every one of the 834 ports has a pin: psel
  FAIL: obstruction covers the die on M3: [(0.0, 10.0, 248.67, 165.78)]
  FAIL: build/handoff/broken/mce_func.sdc sources no script and names no installed path
  FAIL: func constraints as written match the originals in clocks, set-up warnings and port slack at both corners (1 differ)
