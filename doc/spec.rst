==========================
MCE block specification
==========================

The motion-compensated field-sequential decomposition engine (MCE) takes each
1920x1080 frame that the display pipe leaves in DRAM, estimates one motion
vector per 8x8 block of the half-resolution luma plane, and then warps each of
the frame's six color fields (R, G, B, R, G, B) along those vectors to the
field's display time. Each warped field is written back as eight bit-planes for
the LCoS panel. The block is hardened flat on ASAP7 at 1.0 GHz with the aged
slow corner of the 15-year automotive grade.

The register map, the ports and the memory formats that software and the
testbench see are in the interface specification. This document gives the
function, the structure and the derivation of the main sizes.

Names
=====

================================  ===============================================
Item                              Name
================================  ===============================================
Top module and sign-off level     ``mce``
Core clock and reset              ``clk`` (1.0 GHz), ``rst_n`` (active low)
APB clock and reset               ``pclk`` (100 MHz, asynchronous), ``presetn``
Modes                             ``func``, ``shift`` (both clocks at 100 MHz)
Corners                           ``SS`` (aged copy), ``TT``, ``FF``
Sizing parameter                  ``LANES`` (3 to 6, set to 3)
================================  ===============================================

Units
=====

=====================  ======  ============================  ====================================================
Module                 Clock   Memories                      Function
=====================  ======  ============================  ====================================================
``mce_apb``            pclk    none                          APB4 register file, interrupt, command port
``mce_cdc``            both    none                          command and event handshakes, reset-state exchange
``mce_sched``          clk     none                          engine start and done, field sequencer, frame register
``mce_est_seq``        clk     none                          estimation fetch sequence (current block, refill)
``mce_warp_seq``       clk     none                          warp fetch sequence (vectors, source tiles)
``mce_axi_rd``         clk     none                          AXI4 read master, four streams by ARID
``mce_axi_wr``         clk     none                          AXI4 write master, two streams by AWID
``mce_window``         clk     16 x ``fakeram7_128x64``      search-window banks, refill writes, 512-bit reads
``mce_sad``            clk     none                          window shift register, block registers, lane merge
``mce_sad_lane``       clk     none                          64 absolute differences, adder tree, running best
``mce_vsel``           clk     2 x ``fakeram7_256x32``       direction choice, smoothing, vector beats
``mce_warp``           clk     2 x ``fakeram_256x64``        vector scaling, source-tile ring, bilinear resampler
``mce_slicer``         clk     2 x ``fakeram_256x128``       corner turn, 256-bit plane words
=====================  ======  ============================  ====================================================

The memories sit behind the wrappers ``mce_sram_128x64``, ``mce_sram_256x32``,
``mce_sram_256x64`` and ``mce_sram_256x128``. Each wrapper has a separate read
request and write request, and the unit that owns it never raises both in one
cycle, because the macros are single-port. Read data is registered in the
wrapper and is valid two cycles after the read request. ``mce_clock_gate``
holds the kit's integrated clock gate with its test enable on ``scan_en``.
``mce_sync`` is a two-flop synchronizer and ``mce_reset_sync`` synchronizes a
reset into its own clock domain.

Every flip-flop has a synchronous reset or none. Every register bank with a load
enable is clocked through an ``mce_clock_gate``.

Estimation
==========

Frame geometry
--------------

The luma plane is 960x540 half-resolution pixels at reset. It is cut into
8x8 blocks, ``W`` blocks wide and ``Hb = ceil(H / 8)`` block rows high, where
``W`` (1 to 120) and ``H`` (1 to 544 rows) are the frame size register. At
reset values this gives 120 x 68 blocks. Rows from ``H`` to ``8 Hb - 1`` are
read as a copy of row ``H - 1``, for the current block and for the references.

Search
------

Blocks are processed in raster order. For each block at ``(8 bx, 8 by)`` the
previous frame (forward reference) is searched first and the next frame
(backward reference) second. Each search covers ``dy`` from -16 to +16 and
``dx`` from -32 to +32. The sweep takes ``dy`` in ascending order, and within a
``dy`` row it evaluates ``LANES`` candidates a cycle, lane ``k`` taking
``dx = -32 + LANES c + k`` in sweep cycle ``c``. A row takes
``ceil(65 / LANES)`` cycles, so 17 at four lanes.

The SAD of a candidate is the sum over the 64 pixels of
``|cur(x, y) - ref(x + dx, y + dy)|``, 14 bits wide (at most 16,320).

A candidate is valid when ``dx <= 32``, ``0 <= 8 bx + dx <= 8 W - 8`` and
``0 <= 8 by + dy <= 8 Hb - 8``. Invalid candidates are skipped. The zero vector
is always valid, so every search has a winner.

The winner of a search is the valid candidate with the smallest key
``(SAD, nonzero, dy, dx)``, compared in that order, where ``nonzero`` is 0 for
the zero vector and 1 otherwise and ``dy``, ``dx`` compare as signed numbers.
Thus the lowest SAD wins, the zero vector wins every tie it takes part in, and
the first candidate in scan order wins the remaining ties. Each lane keeps the
best of its own candidates with a 15-bit compare of ``(SAD, nonzero)`` that
replaces the best only on a strictly smaller key, which keeps the first in scan
order. The lane merge compares the full key.

Direction choice
----------------

The forward winner ``(dyf, dxf)`` is converted to motion per frame as
``m = (-dxf, -dyf)`` and the backward winner ``(dyb, dxb)`` as
``m = (dxb, dyb)``. The direction is chosen by the smallest key
``(SAD, nonzero, backward)``. A zero vector therefore wins an equal SAD in
either direction, and the forward vector wins only the remaining ties.

Smoothing
---------

The row memory holds the raw chosen vector of every block of the previous block
row. A block of row 0 is not smoothed. A block of a later row whose chosen SAD is
at most the smoothing threshold (``SMOOTH_SAD``) keeps its raw vector. Any other
block takes, for each component separately, the median of five values: its own
raw component twice and the raw components of the blocks above-left, above and
above-right. A neighbour outside the frame (column -1 or column ``W``) is
replaced by the block's own raw vector.

The vector word written to DRAM holds the smoothed motion, the chosen SAD and the
chosen direction. The row memory always keeps the raw vector, so a smoothed
vector never feeds the smoothing of the row below.

Fetch and window banks
----------------------

Each reference keeps its window in eight ``fakeram7_128x64`` banks. Bank ``b``
holds the rows with ``y mod 8 = b``, and each 64-bit word holds 8 pixels, the
lowest address pixel in bits 7:0. The window is loaded in chunks of 32 columns
(one 256-bit beat per row). A chunk load of block row ``by`` fetches the rows
``max(0, 8 by - 16)`` to ``min(8 Hb - 1, 8 by + 23)`` of columns ``32 c`` to
``32 c + 31``, with rows at or past ``H`` read from row ``H - 1``. The chunks of
a frame are loaded in sequence (block row by block row, ``c`` ascending), and the
chunk with sequence number ``q`` occupies slot ``q mod 4``. The bank address of
pixel ``(x, y)`` is ``{(y / 8) mod 8, slot, (x / 8) mod 4}``.

Block ``bx`` needs the chunks ``bx / 4 - 1`` to ``(8 bx + 39) / 32`` that lie in
the frame, at most three. A chunk is loaded as soon as its slot is free, so the
next chunk is in place before the sweep needs it and the first two chunks of a
block row are loaded during the last blocks of the row above. The refill of one
reference writes its banks in the cycles in which the sweep does not read them.

A refill beat waits in one of two entries until its four words are written.
Each entry moves its beat down one word at every write, so the word being
written is always the entry's lowest, and a bank's write data come from one
2:1 select between the two entries. That select depends only on the entries'
own registers (valid, direction, bank and which entry is older), not on the
read request, and a bank ignores its write data when it is not written. An
earlier design selected the word by the entry's word count and cleared the
data of banks not written. Its write data path from the word count ran
through eight buffers fanning out to 64 selects and then to 16 banks, 0.796 ns
at SS, and on the clean rebuild of run ``clean-b`` it missed setup by 7.7 ps
at bank 7 of the forward window (``wd_in[25]``), where run ``rebuild-c`` of
the same scripts had met it by 9.8 ps.

The current block is fetched as eight single-beat reads, one a row, and held in
a 64-pixel register. The next block is fetched into a second register while the
current one is searched.

A ``dy`` row needs rows ``8 by + dy`` to ``8 by + dy + 7``, one from each bank,
so one read of all eight banks returns a 512-bit slice of 8 rows by 8 pixels.
The sweep reads the nine words of a row from column ``8 bx - 32`` upward into a
shift register, which moves ``LANES`` pixels a cycle. The first words of the
next ``dy`` row are read into a staging register while the current row ends, so
rows follow each other without a gap.

Throughput
----------

One direction takes ``33 ceil(65 / LANES)`` cycles, 561 at four lanes, and a
block 1,122 plus a short drain. The target is at most ``1,150 x 4 / LANES``
cycles a block on average, measured by the workload run. A full frame of 8,160
blocks takes about 9.2M of the 16.7M cycles of a 60 Hz frame at four lanes.

Vector output
-------------

Vectors are collected eight to a 256-bit beat and written as single-beat bursts
to ``EST_VEC_BASE + by VEC_PITCH + 32 beat``. A row whose width is not a
multiple of eight ends with a partial beat whose strobes cover only its vectors.
The estimation done event is raised once the last write response of the frame
has returned. A frame with a zero width or height has no block, so its
estimation makes no AXI transfer and raises the done event at its start.

Warp and slicer
===============

Field sequencing
----------------

A field is started by each synchronized rising edge of ``field_start`` while the
warp is enabled (``CTRL.WARP_EN``). The field counter is 0 while the warp is
disabled and counts every start, wrapping after 5, so the first counted start
after the warp is enabled is field 0. Clearing ``WARP_EN`` stops the counting
of starts, and a field already started completes. The frame descriptor is
written by software into the pending registers and committed by the
``COMMIT_FRAME`` command, which copies it into the core's pending descriptor. A
counted start of field 0 moves a committed pending descriptor into the frame
register, and a field 0 that takes the pending descriptor this way is warped
with it. Each warp copies the frame register when it starts. A frame
register with a zero width or height holds no block, so such a field makes no
AXI transfer and ends at its start, with the field done event.

The synchronizer and edge register of ``field_start`` reset high, so a strobe
that is high when the core reset ends starts no field until it falls and
rises again.

A field is being warped from its start until its last write response has
returned. A start that arrives while a field is being warped is counted and
flagged (the overrun event and the overrun count). The running field completes
and the late field is skipped, but the field counter still advances and a
field-0 start still moves the pending descriptor.

Displacement and resampling
---------------------------

Field ``f`` uses color plane R, G or B for ``f mod 3`` (0, 1, 2) and its
display-time fraction ``t(f)``, an 8-bit register in 1/256 of a frame. The warp
works on 16x16 full-resolution blocks, which match the estimation blocks. For a
block with motion ``m`` (half-resolution pixels a frame) the displacement in
1/8 full-resolution pixel is

``d = (m t(f) + 8) >> 4``

for each component, with an arithmetic shift, so ``|d| <= 510`` horizontally and
``|d| <= 255`` vertically. The output pixel at ``(x, y)`` samples the source at
``(8 x - dx, 8 y - dy)`` in 1/8 pixel. With ``sx = (8 x - dx) >> 3``,
``fx = (8 x - dx) & 7`` and the same for ``y``, the four samples are read at
columns ``sx`` and ``sx + 1`` and rows ``sy`` and ``sy + 1``, each coordinate
clamped to the plane (``0`` to ``16 W - 1`` and ``0`` to ``2 H - 1``). The
result is

``p = (w00 P00 + w10 P10 + w01 P01 + w11 P11 + 32) >> 6``

with ``w00 = (8 - fx)(8 - fy)``, ``w10 = fx (8 - fy)``, ``w01 = (8 - fx) fy``
and ``w11 = fx fy``. Output rows 1080 to 1087 of the last block row are
produced with the same clamps and written.

Two horizontally adjacent pixels are produced a cycle, so a block takes 128
cycles and a field of 8,160 blocks about 1.04M cycles. The target is at most
135 cycles a block on average over a field, measured by the workload run.

Source-tile ring
----------------

Each block needs 17 source rows of 17 pixels, which span at most three 8-pixel
words a row. The warp sequencer fetches them as one burst a row (two beats
where the span crosses a 32-byte boundary and the burst stays inside a 4 KB
page, else two single beats) into the ring. Even source rows go to one
``fakeram_256x64`` and odd rows to the other, so a bilinear pair reads one word
from each. The ring holds several blocks ahead of the resampler, enough to cover
a read latency of 500 cycles at full rate.

The path from a ring read to the pixel pair's entry into the slicer's 16-pixel
staging row takes at most 7 cycles: ring read, wrapper output register,
resampler stages and staging row. The full row is written to the corner-turn
memory in the next cycle. An assertion in the warp checks the 7-cycle bound.

Bit-plane slicer
----------------

The slicer collects each output row of 16 pixels into a 128-bit word, the
leftmost pixel in bits 7:0, and writes it to the corner-turn memory, so a block
is 16 words. The two ``fakeram_256x128`` memories alternate by group of 16
blocks. For plane ``k`` (0 is the least significant bit) of a block the slicer
reads the block's 16 words and gathers bit ``k`` of every pixel into a 256-bit
plane word, in which bit ``16 r + c`` is pixel ``(c, r)`` of the block. The
eight plane words of a block go out as one 8-beat burst to
``FIELD_BASE(f) + 256 n + 32 k`` for block index ``n = by W + bx``. Every base
is 256-byte aligned, so no burst crosses a 4 KB page.

The field done event is raised once the last write response of the field has
returned.

Clocks, resets and crossings
============================

Clocks
------

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, with no phase relation. In
scan shift both run at 100 MHz. The configuration registers live in the ``pclk``
domain and are quasi-static. Every command crosses by a four-phase request and
acknowledge through ``mce_sync``, and the core captures the descriptor into its
own registers when the synchronized request arrives, so the descriptor is a
qualified crossing. The APB write of a command completes only when the
acknowledge has returned, so software may change the descriptor registers as
soon as the write completes.

The core's events (estimation done, field done, field overrun, AXI error) cross
back by a four-phase handshake each and set interrupt status bits. The overrun
count travels as data held stable under the overrun handshake, and the number of
the last started field under a fifth handshake that sets no interrupt bit. The
held copies in ``clk`` have no reset, so a core reset cannot change them while
``pclk`` copies them. The busy bits and ``CTRL.WARP_EN`` cross as single bits
through ``mce_sync``.

``field_start`` is synchronized by ``mce_sync`` and edge-detected. It must
stay high and low for at least three ``clk`` cycles each.

Resets
------

Each reset is synchronized in its own domain by ``mce_reset_sync`` and acts
synchronously. Each domain's synchronized reset state is also synchronized into
the other domain, where it clears that side's half of every handshake.

==================  ==============================================================
Reset               Effect
==================  ==============================================================
``rst_n`` alone     The core stops at once. Both engines go idle, the frame,
                    pending descriptor and field counter clear, outstanding AXI
                    transfers are dropped (the interconnect is reset with
                    ``rst_n``), and the AXI outputs are held idle. The APB side
                    keeps its registers, shows ``STATUS.CORE_RESET``, withdraws a
                    command in flight and completes it with PSLVERR unless the
                    core captured it before its reset (see Requests that meet
                    in the interface specification), and answers every access
                    to ``CMD`` or ``CORE_STATUS`` with PSLVERR until the core is
                    out of reset. ``CORE_STATUS`` then reads 0 until the core
                    reports again.
``presetn`` alone   The registers return to their reset values, ``irq`` falls and
                    ``pready`` stays low. The core keeps running any estimation or
                    field already started, drops the events it cannot deliver and
                    accepts no new command until the APB side is out of reset.
                    ``EST_BUSY``, ``WARP_BUSY`` and ``FRAME_PENDING`` then show
                    the core's state, and ``FIELD`` and ``OVERRUN_COUNT`` read 0
                    until the core's next field start or overrun brings its
                    own values.
Both                Every flip-flop with a reset returns to its reset value.
==================  ==============================================================

The minimum length of either reset is the longer of 64 ``clk`` cycles and
4 ``pclk`` cycles, so 64 ns in the functional mode. This covers the two
synchronizer stages of the reset in its own domain, the two stages of its copy
in the other domain (30 ns at ``pclk``) and the withdrawal of a handshake in
flight. While a domain is in reset, its ports accept no transfer: ``pready``
stays low during ``presetn``, and the AXI valid and ready outputs stay low during
``rst_n``. The synchronized reset clears the port registers one edge after
the pin falls, so each of these outputs is also gated by its reset pin and
falls with it.

The ``pclk`` copy of the core's reset state comes out of the APB reset
asserted and clears two ``pclk`` cycles after the APB side leaves reset, and
after ``rst_n`` it clears two ``pclk`` cycles after the core does. Until then
``STATUS.CORE_RESET`` reads 1 and a command completes with PSLVERR and has no
effect, so software polls ``STATUS.CORE_RESET`` after either reset before its
first command.

Scan
====

Full scan replaces every flip-flop with an ASAP7 ``SDFH`` cell, whose output QN
inverts the chain. The flow stitches 32 chains of at most 500 flops by
location. ``pclk`` flops have chains of their own, and no chain ends on the first
stage of a synchronizer. The clock gates' test enable is ``scan_en``. The scan
ports are declared in the RTL with ``scan_out`` tied low. The shift clock is
``clk`` for chains 0 to 29 and ``pclk`` for chains 30 and 31, both at 100 MHz
in the ``shift`` mode. In run ``clean-a`` chains 0 to 29 hold 456 or 457 flops
and chains 30 and 31 hold 338.

Sizes and margins
=================

``LANES`` is 3. The first synthesis at the aged SS corner gave 85,675
instances at four lanes and 78,184 at three, about 7,500 a lane, and three is
the accepted lane count nearest the 50,000 instances of the requirements
(design review R8). The planned size is therefore about 78,000 instances at
``LANES`` = 3. The 50,000 was an estimate made for four lanes before any
synthesis, and the design is neither padded nor cut to reach it. The adder
tree of each lane is registered every two levels. Synthesis of the frozen RTL
that keeps the register names (run ``synth-l3-b``) gives 77,806 instances, of
which 14,380 are flip-flops (13,704 on ``clk`` and 676 on ``pclk``). The routed
layout of run ``clean-a`` holds 93,107 cells, the clock tree and the hold and
repair buffers included.

At three lanes a dy row takes 22 cycles, a direction 726 and a block 1,452
plus the drain, against the goal of 1,150 x 4 / 3 = 1,533 cycles. A full frame
then takes about 11.9M of the 16.7M cycles, and the warp's 6.3M run
concurrently.

RTL freeze
==========

The RTL is frozen at commit 13d4604 with ``LANES`` = 3. Its synthesis at the
aged SS corner has 10,510.2 um2 of standard cells and 10,694.1 um2 of macros.
Synthesis that keeps the register names of the RTL (register arrays mapped
word by word, state machines not recoded) gives 10,540.5 um2 and 14,380
flip-flops from the same RTL, which leaves the outline unchanged.
The outline follows from 56% utilization as derived under Floorplan and is
fixed from here on:

==========  ==================  ======================================
Item        Size (um)           Note
==========  ==================  ======================================
Die         248.670 x 165.780   3:2, long edge south
Core        242.190 x 161.460   3:2, margins 3.24 east and west, 2.16 north and south
==========  ==================  ======================================

The outline never grows. A later RTL change needs a reason from a report, a
design review finding or a failing test, and the run that gives the reason is
named in its commit.

Floorplan
=========

Outline
-------

The core is sized so that every instance after scan replacement, macros
included and before taps and repair, fills 56% of it. At RTL freeze that is
10,694 um2 of macros and 11,179 um2 of cells with the synthesis buffers
removed, 21,873 um2 in all, which asks for 39,059 um2 of core. The height is
rounded to an even number of 0.27 um rows (598), so that one and a half times
it is a whole number of 0.054 um sites, and the core becomes exactly 3:2 at
242.190 x 161.460 um (39,104.0 um2, 55.93% full). Margins of 60 sites east
and west (3.24 um) and 8 rows north and south (2.16 um) keep the die
248.670 x 165.780 um at 3:2 as well.

Macro groups
------------

The memories are grouped by the unit that reads them, and the units are placed
along the data flow: fetch from the south edge, search in the upper band,
vectors and the warp in the lower band, and plane words back out at the
south-east. Positions below are in um from the core's lower-left corner, as
``flow/macros.tcl`` computes them from the macro sizes. Every corner is rounded
to the site width and to 2.16 um (eight rows, 45 M4 tracks), so the macros'
M4 pins lie on their tracks.

================  =======================  =======================  =========================================
Group             Macros                   Place                    Reason
================  =======================  =======================  =========================================
Forward window    8 x ``fakeram7_128x64``  west edge of the upper   previous-frame banks next to the SAD
                  (banks 0 to 3 ``MY``,    band, x 0 to 47.44,      array, which they feed with 512 bits a
                  4 to 7 ``R0``)           y 60.48 to 153.36        cycle over their east column
SAD array         none                     between the window       window shift register, lanes and lane
                                           groups, x 47.44 to       merge; may spread into the middle of the
                                           138.51, from y 60.48 up  lower band
Backward window   8 x ``fakeram7_128x64``  east of the SAD array,   next-frame banks, mirror image of the
                  (as forward)             x 138.51 to 185.95,      forward group; bus over the west column
                                           y 60.48 to 153.36
Corner turn       2 x ``fakeram_256x128``  north-east corner,       slicer above the warp that fills it; the
                  (``MY``, ``R0``)         x 196.78 to 242.17,      write master beneath it at the south-east
                                           y 69.12 to 153.12
Vector rows       2 x ``fakeram7_256x32``  lower band, centred at   beside ``mce_vsel`` under the west half
                  (``MY``, ``R0``)         36% of the core width,   of the SAD array
                                           x 74.79 to 99.62,
                                           y 8.64 to 50.64
Source-tile ring  2 x ``fakeram_256x64``   lower band, centred at   beside the resampler, under the backward
                  (``MY``, ``R0``)         70% of the core width,   group, fed by the read master
                                           x 147.42 to 191.68,
                                           y 8.64 to 50.64
================  =======================  =======================  =========================================

Each macro has its pins on one long edge. Each pair, and each column of a
window group, is mirrored so that its pins face a channel between the two,
where the wrapper's registers are placed. The units without memories are
left to the global placer, and their pins draw the AXI masters to the south
edge and ``mce_apb`` to the west edge.

Channels and keep-outs
----------------------

=================================================  ========  ================================================
Item                                               Size      Note
=================================================  ========  ================================================
Channel inside a window group                      14.0 um   bank-side registers of both columns
Gap between stacked window banks                   2.16 um   with no gap the router left 12 M4 spacing
                                                             misses at the upper banks' lowest pins
                                                             (run ``drt-l3-e``)
Channel between the corner-turn macros             12.0 um   slicer staging row and plane gather
Backward group to corner turn                      10.8 um
Channel between the vector row memories            8.1 um
Channel between the ring memories                  10.8 um
Strip between the window groups and the core top   8.1 um    SAD array registers
Lower band to window groups                        2.0 um    at least
Macro halo                                         2.0 um    rows stop short of it, so no cell is placed
                                                             there; taps and the SRAM grid keep the same
                                                             halo; the global router extends each macro
                                                             by 2 gcells
=================================================  ========  ================================================

The banks block M1 to M4 and the M5 straps run north to south, so the 512-bit
read bus of each window group leaves its channel over the inner bank column on
M6 alone (about 1,170 free tracks over the column). Over the inner columns M6
carries only the regular straps. The plan also keeps clock trunk wires off M6
there, but no script enforces that yet.

Pins
----

The pins are placed by ``flow/pins.tcl`` in regions given as fractions of the
die width, and then by ``place_pins`` next to their cells, on M5 along the
north and south edges and on M4 along the west edge, at least two tracks
apart and 2 um from the corners. The supply pins are on M9.

=====  ====  ======================================  ==========================
Edge   Pins  Ports                                   Region
=====  ====  ======================================  ==========================
South  322   AXI read master                         2% to 45% of the die width
South  3     ``clk``, ``rst_n``, ``field_start``     47% to 53%
South  354   AXI write master                        55% to 98%
West   88    APB slave and ``irq``                   y 4.0 um up to 4 um below
                                                     the forward window group
                                                     (58.64 um)
North  65    ``scan_en``, ``scan_in``, ``scan_out``  2% to 98%
=====  ====  ======================================  ==========================

Floorplan figures of runs clean-a and rebuild-c
-----------------------------------------------

==========================================  =========================  =========================
Figure                                      Run ``clean-a``            Run ``rebuild-c``
==========================================  =========================  =========================
Instances at the floorplan                  21,904.6 um2, 56.02% of    the same floorplan
                                            the core
Utilization with taps                       56.21% (11,286.1 um2 of    56.21% (the same)
                                            cells, 10,694.1 um2 of
                                            macros)
Utilization after routing                   61.46% (13,337.3 um2 of    60.02% (12,775.2 um2 of
                                            cells)                     cells)
Macros                                      22, each in its planned    the same (``make checks``)
                                            orientation, on the site
                                            and row grid, fixed
Rows inside a macro halo                    0                          0
M6 straps over an inner bank column         34 of at most 38, on both  34 of at most 38, on both
                                            groups                     groups
Pins                                        every pin on its planned   the same
                                            edge and layer
Global route overflow                       0                          0 (``rebuild-b``)
==========================================  =========================  =========================

Power grid
==========

The grid is built by ``flow/pdn.tcl`` for one domain (``VDD``, ``VSS``). The
block's supply pins are the M9 straps, and M8 and M9 carry nothing else.

=====  ==========  ==========================  ========  ========  =======
Layer  Direction   Use                         Width     Spacing   Pitch
=====  ==========  ==========================  ========  ========  =======
M1     along rows  rails on the cell rows      0.018 um            0.54 um
M2     along rows  rails over the M1 rails     0.018 um            0.54 um
M5     vertical    straps over the core        0.120 um  0.072 um  5.4 um
M5     vertical    straps over each macro      0.120 um  0.072 um  2.7 um
M6     horizontal  straps                      0.288 um  0.096 um  5.4 um
M7     vertical    straps                      0.544 um  0.352 um  10.8 um
M8     horizontal  straps                      1.6 um    1.6 um    21.6 um
M9     vertical    straps and the supply pins  1.6 um    1.6 um    21.6 um
=====  ==========  ==========================  ========  ========  =======

The rails connect to M5 through via stacks at every strap crossing, and each
layer to the next from M5 up. The stock M6 to M7 and M8 to M9 via arrays break
the DRC deck's cut spacing, so their cuts are spread to 0.078 um and 0.114 um
pitches. The SRAMs' supply pins are M4 bars across each macro. The macro
straps on M5 at 2.7 um connect them to the core grid's M6, and the same 2 um
halo as the placement keeps the rails away from the macros.

Static IR drop must stay within 2% of the supply on each rail. The SRAM views
carry no power, so the analysis takes the powers of the requirements:

======================  =====  ========  ========
Macro                   Count  Each      Total
======================  =====  ========  ========
``fakeram7_128x64``     16     2.0 mW    32.0 mW
``fakeram_256x64``      2      2.5 mW    5.0 mW
``fakeram_256x128``     2      4.0 mW    8.0 mW
``fakeram7_256x32``     2      1.5 mW    3.0 mW
======================  =====  ========  ========

These 48.0 mW are an assumption, so every IR figure is an estimate.

======================================  ========================  ========================
Figure                                  Run ``clean-a``           Run ``rebuild-c``
======================================  ========================  ========================
IR drop on VDD                          1.41% (9.89 mV), worst    1.45% (10.1 mV), worst
                                        at an SRAM clock buffer   at an SRAM clock buffer
                                        in the backward window    in the backward window
                                        channel                   channel
IR drop on VSS                          1.22% (8.53 mV), worst    1.44% (10.1 mV), worst
                                        at forward window bank 2  at an SRAM clock buffer
                                                                  in the backward window
                                                                  channel
Supply pins                             11 VDD and 12 VSS shapes  the same
                                        on M9, taken as ideal
                                        supplies
Power, workload run at TT               137.19 mW                 137.04 mW
Grid connectivity                       every supply pin and      the sign-off's grid
                                        shape connected           check passed (7 of 7)
======================================  ========================  ========================

Clock tree
==========

Structure
---------

``clk`` enters on the south edge and drives a ``BUFx16f`` beside the port,
which drives the tree. The clock gates are sized to ``ICGx4`` before the tree
is built. The tree builder (``flow/cts.tcl``) sorts the sinks into one tree
for the 136 clock gates on ``clk`` and one for the ungated flops, and builds a
subtree under each gate. It clusters up to 16 flops within 40 um and at most
two gates within 20 um, buffers trunk wires every 50 um with ``BUFx4``,
``BUFx8`` and ``BUFx12f`` cells and uses no dummy loads. ``flow/clock_leaves.tcl``
then moves each leaf buffer that stands more than 10 um from the centre of its
sinks to that centre, sizes up the drivers whose loads see more than 55 ps at
SS on placement parasitics, and splits nets that are still over it. The 55 ps
target keeps the routed tree, about 1.2 times slower at its worst pin, within
the 70 ps limit. A net of four or more loads is split as well when its loads
span more than 60 um (a leaf net) or 70 um (a trunk net), in up to five
rounds. Each split cuts the loads in two halves across the longer side of
their box, and the half farther from the driver gets a driver at its
centre: a copy of a buffer driver, fed from the same net, so that both
halves keep their depth, or a ``BUFx16f`` behind a clock gate or the port's
buffer. The trunk bound came from the clean rebuild of run ``clean-b``,
where a trunk net of eight buffers over 103 um behind a warp clock gate read
88.4 ps at SS on the routed wires, after it had met the target on placement
parasitics.

On the routed wires, two later stages see the clock slew that the routed
wires give. The repair stage (``flow/eco.tcl``) sizes up each clock driver
whose loads see more than 60 ps at SS on the extracted wires, and the clock
repeater stage (``flow/eco_clock.tcl``) puts a repeater half way between a
clock net's driver and any tree pin still over 63 ps at SS (60 ps at TT): a
``BUFx8`` on a leaf net, a copy of the driver's cell on a trunk net. In run
``mend-b`` it put one on the root net, whose farthest load had read
116.6 ps at SS in run ``mend-a``; the worst tree pin then read 55.4 ps.

Each of the three repair stages (repair, clock repeater, timing) runs through
``flow/eco_stage.py``. The stage edits the routed database, routes the nets it
changed, extracts the result and times it again at SS and FF. Where setup at
SS or hold at either corner is under 2 ps, or any slew or capacitance limit
is broken, a timing round (``flow/eco_timing.tcl``) repairs them with 5 ps
margins and is routed and extracted in turn, up to three rounds. A stage
that finds nothing to repair passes its input through unchanged. The last
stage is a timing round on the repeater stage's result, which normally has
nothing left to do.

These steps change arrivals after the builder has balanced the tree, so the
tree is balanced once more as its last step. The registers of each clock net
form a group, and the target is the 95th percentile of the groups' mean
arrivals at SS. Each cell of the tree gets ``BUFx2`` delay cells on its clock
input for the least delay that every group below it lacks, at 20 ps a cell,
and registers that share a net with cells of the tree get a chain of their
own. Four rounds are timed anew. The SRAM clock buffers keep their nets.
``pclk`` has a small tree of its own, built the same way without the last
balance.

The scan chains are ordered along the tree: the flops of one clock net stay
together, by falling clock arrival, and the nets follow each other in
depth-first order of the tree, so that each shift step runs between flops that
share most of their clock path. Each chain starts and ends at a flop clocked
within 10 ps of the mean arrival, the one nearest its port, and the output
buffer of every chain stands beside its ``scan_out`` pin.

Routing layers
--------------

A leaf net is a clock net that drives a register, SRAM or latch clock pin.
Every other net of the tree, those that feed only clock gates or buffers
included, is trunk. Trunk nets are routed on M6 and M7, and leaf nets on M2 to
M5. A trunk net may use a lower layer, and a leaf net M1, only for pin access,
which ``flow/check_routing_layers.tcl`` takes as a wire or via within 1.5 um
of one of the net's pins. No clock or signal wire is above M7. The global router does not keep
to these layers, so the guides are corrected before detailed routing
(``flow/leaf_guides.tcl``): guides of leaf nets on M6 or M7 are moved two
layers down (M6 to M4, M7 to M5), and guides of trunk nets on M2 to M5 that
join no pin are moved up to the trunk layer of their direction, with stacked
guides where they met a guide that stays.

The detailed route is one session on these guides
(``flow/route_detail.tcl``). The detailed router takes guides as a
preference, so some clock wires leave their layers. With M6 as its bottom
layer it reaches no M1 pin on this kit's tracks. ``CLOCK_WINDOWS=1`` runs the
detailed route instead in sessions by net class, each an OpenROAD session of
its own, since a second ``detailed_route`` in one session writes back the
first one's wires (``flow/clock_routing.tcl``):

- Trunk (``flow/route_clock.tcl``, rounds 0 to 3): the trunk nets alone,
  every other net without guides, with M2-M5 covered by obstructions except
  a window around each trunk pin, its box grown by 1.4 um, and thin strips
  between the windows of pins that a straight wire could otherwise join.
  Each later round routes again, alone, the trunk nets that still have a
  shape below M6 beyond 1.5 um of their own pins, with only their windows
  open and the other trunk wires held as obstructions.
- Signal (``flow/route_windows.tcl``, pass ``signal``): every other net on the
  global route's guides, leaf guides moved down to M4-M5, with the trunk's
  wires held as obstructions.
- Leaf (passes ``leaf_1`` to ``leaf_3``): each leaf net above M5 routed again
  with the router's range M2-M5, the trunk held and every other net keeping
  its wires. Where the router stops on a pin without access point
  (DRT-1231), that cell's nets are routed in the pass too, and the pass runs
  again (``flow/route_pass.py``).

With ``CLOCK_WINDOWS=1`` the repair stages route the nets they changed in
the same three classes (``flow/eco_route_classes.tcl``), and otherwise in one
session (``flow/eco_route.tcl``). On release 1.0.1's global route the trunk
rounds left 97 shapes on 28 of 1,013 trunk nets (run ``clkwin-b``,
``runs/route_windows.rst``). The sessions by class have not been through
the repair stages or sign-off, so the released flow keeps the single
session.

SRAM clock branches
-------------------

The SRAM clock pins are taken off the net list before the tree is built, so
that the builder does not put the macros on a tree of their own, and are hung
back on the register tree afterwards. Each macro gets a ``BUFx12f`` 2 um from
its clock pin (the 25 fF pin gave 65 ps of slew behind a ``BUFx4``), fed from
the clock input net of the nearest clock gate on ``clk``. The intent is to
clock the macro ahead of the flops of that gate's subtree by about the gate's
own delay and its subtree, so that the macro inputs get their 50 ps of hold
without delay buffers (design review R10).

The last balance of the tree puts its delay cells on the clock inputs of the
gates and buffers, while each SRAM branch stays on the net that it was fed
from, so the branches come out early. The table gives, for each group of
macros, how far the macro clocks arrive ahead of the registers' mean (380.4 ps
at SS) and the worst slack on both sides, on the detailed route of run
``close-a`` with the project's extraction (``flow/report_sram_timing.tcl``).

========================  ===============  ==============  ==============
Memories                  Clock ahead of   Input setup,    Input hold,
                          the mean, SS     SS              FF
========================  ===============  ==============  ==============
Window banks, forward     18.0 to 64.1 ps  +3.9 ps         +17.8 ps
Window banks, backward    33.0 to 49.7 ps  +25.1 ps        +29.1 ps
Vector rows               -14.6, 35.6 ps   +357.1 ps       +5.9 ps
Corner turn               47.9, 48.9 ps    +499.3 ps       +2.9 ps
Source-tile ring          70.1, 71.5 ps    +196.7 ps       +22.7 ps
========================  ===============  ==============  ==============

286 hold buffers sit at SRAM inputs after the tree stage (run ``close-a``).
The corner-turn memories, whose write data come straight from the slicer's
staging row, keep the least hold slack. The forward window banks hold about 10 ps more hold
slack than setup slack, so a later branch there would even the two sides.
With the write data from registers, on the layout of release
1.0.1 (run ``rebuild-d``, sign-off's extraction), the worst input setup of
the window banks is +124.1 ps (forward) and +66.4 ps (backward) at SS, and
the worst input hold +33.9 and +15.2 ps at FF.

Tree figures of runs close-a and rebuild-d
------------------------------------------

The arrivals are the tree stage's, from the ``clk`` port to the clock pins on
placement parasitics at SS (``make report-tree``); the rest are from the
routed layout. The tree of ``rebuild-d`` (release 1.0.1) bounds trunk nets
at 70 um as well as leaves at 60 um (run ``tree-k``); its repair stage
changed hold on the routed wires, and its repeater and timing stages found
nothing to do.

==========================================  ======================  ======================
Figure                                      Run ``close-a``         Run ``rebuild-d``
==========================================  ======================  ======================
Clock buffers at the tree stage             2,197, 591 of them      2,067 after the tree
                                            delay cells of the      repair, 95 nets split
                                            last balance
Clock gates on ``clk``                      136                     136
Arrival at the clk registers, SS (tree      395.9 to 456.7 ps       398.8 to 455.9 ps
stage)                                      (60.8 ps spread;        (57.1 ps spread,
                                            154.6 ps before the     ``tree-k``)
                                            balance)
Mean clock arrival at the port              n/a                     clk 349.4 / 252.5 /
registers, SS / TT / FF (sign-off)                                  204.7 ps, pclk 174.6 /
                                                                    124.5 / 100.5 ps
Port registers' arrival from the mean       within 50 ps at every   34.7 ps clk, 10.8 ps
(sign-off, SS)                              corner                  pclk
Hold buffers                                1,720 at the tree       1,207 at the tree
                                            stage, 2,179 in all     stage, 1,626 after
                                                                    global route, 111
                                                                    cells in the repair
                                                                    stage
Clock nets, routed                          1,176 trunk (111 into   1,013 trunk (110 into
                                            clock gates), 1,271     clock gates), 1,292
                                            leaf                    leaf
Clock wire                                  14,632.8 um trunk on    15,619.7 um trunk on
                                            M6-M7, 30,161.2 um      M6-M7, 30,473.4 um
                                            leaf on M2-M5           leaf on M2-M5
Shapes off their layers                     1,253 on 125 trunk and  1,439 on 137 trunk and
                                            49 leaf nets            72 leaf nets
Worst register clock pin slew, routed       118.5 ps at TT (4 pins  46.6 ps at TT
                                            of one leaf net)        (sign-off)
Worst clock tree pin slew, routed           123.6 ps at SS          66.7 ps at SS
==========================================  ======================  ======================

Release 1.0's tree (run ``rebuild-c``) gave a 64.3 ps spread at the tree
stage, port registers 24.2 ps from the mean, 1,358 shapes off their layers
and a worst tree pin of 55.6 ps at SS, whose net, 103 um long, read 88.4 ps
in the clean rebuild of run ``clean-b``.

Two limits were not met by this tree. One leaf net of the window entry
registers drives ten flops spread over 112 um, which gave four clock pins
118.5 ps of slew at TT against sign-off's 60 ps. The tree stage now splits
every leaf net whose loads span more than 60 um; on the routed layout of run
``close-c`` one register clock pin was left at 67.8 ps at TT (a register 81
um from the rest of its split net), and in run ``close-d`` a repeater half
way along that wire took it to 29.9 ps at SS. The detailed router leaves the
corrected guides on many clock nets (1,439 shapes off their layers on 137
trunk and 72 leaf nets in ``rebuild-d``, 1,358 in ``rebuild-c``), so the
layer rule is not held.
Routed alone on free tracks before the signal nets, the clock nets still
left 1,127 shapes off their layers (run ``rebuild-a``), and the signal
route around those wires, held fixed, did not close.
The repeater made its register's clock 29.2 ps later at FF and cost hold
there (-3.1 ps in ``close-d``); the hold stage after it repaired the 8
endpoints under its 5 ps margin, that register's D and SI among them, with 7
hold buffers, and ``release-a`` met hold by +5.0 ps at FF. In ``rebuild-c``
the repeater stage added one repeater (``g_entry[1].field_q[0]``, 64.6 ps
at SS), hold at FF went from +3.0 to -3.1 ps, and the hold stage's 17 hold
buffers left +5.1 ps.

Timing budget
=============

The slow corner is SS at 0.63 V and 100 C with the aged library copy (cell
delays times 1.04). The constraints add 5% OCV early and late on cells and nets,
so a late cell delay carries 9.2% in all. The SRAM views are typical only and
take the 10% typical-view derate plus the aging 4%. Setup uncertainty is 30 ps
and hold uncertainty 10 ps.

Every SRAM output is registered in its wrapper before any logic (218 ps
clock-to-output before derates, about 249 ps with them). Every SRAM input needs
50 ps of setup and hold, which the SRAM clock branches of the tree are meant
to give (see Clock tree).

The ports have the budgets of the requirements: AXI inputs arrive 400 ps and
AXI outputs leave 450 ps into the 1,000 ps period, APB and ``irq`` 5.0 ns into
the 10 ns period. Every AXI and APB output is driven from a flop. The R and B
channel inputs are captured in flops before any logic. ``m_axi_arready``,
``m_axi_awready`` and ``m_axi_wready`` drive only the load enables of their
channel's two-entry output register.

Scan-in checks in the functional mode
-------------------------------------

The functional constraints hold ``scan_en`` at 0 by case analysis, and the
sign-off command reads them for the ``func`` mode and holds ``scan_en`` at 0
in its gate-level runs. With the enable at 0 the scan multiplexer of every
``SDFH`` selects D, so the path from the previous flop of a chain through SI
to Q is not sensitized. The kit's ``SDFH`` view carries, beside the SI checks
conditioned on SE, a setup and a hold check from SI to CLK with no condition,
and static timing applies a library check whatever the multiplexer selects.
Every SI pin is therefore timed in the functional mode too. The project
disables no SI pin and sets no exception on them, so the functional mode's SI
checks are pessimistic. They equal those of the ``shift`` mode, where the
path is live, because a hold check does not depend on the clock period and
both modes share the tree, the corners and the derates. Of the 26 hold misses
of run ``clean-a`` at FF (worst -12.0 ps), 17 are on SI pins, 7 on SRAM write
data and 2 on D pins, and the same 26 appear in both modes. The SI misses are
to be repaired, not waived.

Internal interfaces
===================

Hierarchy
---------

``mce`` holds the two reset synchronizers, ``mce_apb``, ``mce_cdc``,
``mce_sched``, ``mce_axi_rd``, ``mce_axi_wr`` and the two engines.
``mce_est_engine`` holds ``mce_est_seq``, ``mce_window``, ``mce_sad`` (with
``LANES`` copies of ``mce_sad_lane``) and ``mce_vsel``. ``mce_warp_engine`` holds
``mce_warp_seq``, ``mce_warp`` and ``mce_slicer``. ``LANES`` is a parameter of
``mce``, 3 by default, which passes it to ``mce_est_engine``.

Every core module takes ``clk``, the synchronized active-low reset ``rst_n`` and
``scan_en`` (for its clock gates). Pulses are one ``clk`` cycle wide. Addresses
inside the core are byte address bits 39:5 (35 bits, one 32-byte beat), and a
base register value ``B`` is the beat address ``{B, 3'b000}``. A pitch value
``P`` (11 bits) is the beat pitch, so row ``y`` of a plane starts at beat
``{B, 3'b000} + y P``.

Read streams
------------

``mce_axi_rd`` serves four streams (0 current block, 1 window refill, 2 source
tile, 3 vectors). For stream ``s``:

==================  =====  ======  ================================================
Signal              Dir    Width   Function
==================  =====  ======  ================================================
``req_valid[s]``    in     1       read request
``req_ready[s]``    out    1       request taken
``req_addr[s]``     in     35      beat address
``req_len[s]``      in     8       beats minus one
``rsp_valid[s]``    out    1       a beat of stream ``s`` is on ``rsp_data``
``rsp_ready[s]``    in     1       beat taken
``rsp_data``        out    256     shared by all streams
``rsp_last``        out    1       last beat of its burst
==================  =====  ======  ================================================

Requests are granted round-robin, one AR a cycle at most. ``rsp_valid`` is
raised for one stream at a time. A stream may hold ``rsp_ready`` low, which fills
the capture buffer and lowers RREADY, but it must raise it again without waiting
for data of another stream. ``err`` pulses once for each R beat whose RRESP is
not OKAY.

Write streams
-------------

``mce_axi_wr`` serves two streams (0 vector beats, 1 plane words). For stream
``s``:

==================  =====  ======  ================================================
Signal              Dir    Width   Function
==================  =====  ======  ================================================
``req_valid[s]``    in     1       burst request
``req_ready[s]``    out    1       request taken
``req_addr[s]``     in     35      beat address
``req_len[s]``      in     8       beats minus one
``dat_valid[s]``    in     1       next beat of the stream's granted burst
``dat_ready[s]``    out    1       beat taken
``dat_data[s]``     in     256
``dat_strb[s]``     in     32
``bdone[s]``        out    1       pulse for each B response of the stream
==================  =====  ======  ================================================

A stream presents the beats of a burst only after its request was taken, in
request order. The master grants one burst at a time, issues its AW, then takes
exactly ``len + 1`` beats from that stream and drives WLAST on the last.
``err`` pulses once for each B response that is not OKAY.

Engines
-------

``mce_est_engine`` takes ``start`` with the estimation descriptor
(``cur_base``, ``prev_base``, ``next_base``, ``vec_base`` of 32 bits,
``luma_pitch`` and ``vec_pitch`` of 11 bits, ``width`` of 7 bits, ``height`` of
10 bits, ``smooth_sad`` of 14 bits), which is stable while ``busy``. It uses
read streams 0 and 1 and write stream 0, holds ``busy`` until the frame is
written, and pulses ``done`` when the last B response has returned. A
``start`` while ``busy`` is ignored.

``mce_warp_engine`` takes ``start`` with the field descriptor (``vec_base``,
``plane_base``, ``out_base`` of 32 bits, ``plane_pitch`` and ``vec_pitch`` of 11
bits, ``t`` of 8 bits, ``width``, ``height``), which is stable while ``busy``.
It uses read streams 2 and 3 and write stream 1, and pulses ``done`` when the
last B response of the field has returned.

``mce_sched`` selects the field's plane base (``f mod 3``), output base and time
from the frame register when it starts a warp.

Memory wrappers
---------------

Each wrapper has these ports, with the address and data widths of its macro
(``AW`` 7 or 8 bits, ``DW`` 32, 64 or 128 bits):

==================  =====  ======  ================================================
Signal              Dir    Width   Function
==================  =====  ======  ================================================
``clk``             in     1
``rst_n``           in     1       synchronized core reset
``scan_en``         in     1       test enable of the output register's clock gate
``rd_en``           in     1       read request
``rd_addr``         in     AW
``wr_en``           in     1       write request, never together with ``rd_en``
``wr_addr``         in     AW
``wr_data``         in     DW
``rd_data``         out    DW      registered; the word read two cycles after
                                   ``rd_en``, held until the next read's word
==================  =====  ======  ================================================

The macro instance inside each wrapper is named ``u_macro``. The macro
instances of the block are named as follows, so the floorplan finds them:

============================================  ======================
Instance                                      Macro
============================================  ======================
``u_est.u_window.g_bank[b].u_fwd.u_macro``    ``fakeram7_128x64``
``u_est.u_window.g_bank[b].u_bwd.u_macro``    ``fakeram7_128x64``
``u_est.u_vsel.u_row0.u_macro`` and           ``fakeram7_256x32``
``u_row1``
``u_wrp.u_warp.u_ring_even.u_macro`` and      ``fakeram_256x64``
``u_ring_odd``
``u_wrp.u_slicer.u_turn0.u_macro`` and        ``fakeram_256x128``
``u_turn1``
============================================  ======================

``mce_clock_gate`` has the ports ``clk``, ``en``, ``test_en`` and ``gclk``.

Verification
============

The self-checking testbench (``tb/``) runs the design against values that the
bit-exact reference model (``model/``) computes from the same inputs. Its
twelve runs are listed in ``design.json`` and run by ``signoff run --only
bench``. The workload run estimates and warps together, prints
``FIGURE block_cycles`` and ``FIGURE warp_block_cycles`` and gives the
activity for power.

Resets and crossings
--------------------

Every run checks that no port accepts a transfer in reset. The AXI valid and
ready outputs (``m_axi_arvalid``, ``m_axi_rready``, ``m_axi_awvalid``,
``m_axi_wvalid`` and ``m_axi_bready``) must be low at every ``clk`` edge at
which ``rst_n`` is low, and ``pready`` at every ``pclk`` edge at which
``presetn`` is low, from the first edge of each reset. Only the power-up state
before any clock edge has met the reset is left out, because the outputs then
come from the start state. The Resets section requires only that ``irq``
falls, and ``irq`` is checked low from the fourth ``pclk`` edge of
``presetn``. The table gives the run that covers each reset case of the
requirements. Run names are those of the sign-off command, and every reset
named "minimum" lasts exactly 64 ns.

=====================================  ============================  ==========================================================
Case                                   Run                           What the run does
=====================================  ============================  ==========================================================
``rst_n`` alone                        ``test=reset_alone``,         ``rst_n`` (150 ns) while an estimation and field 0 run:
                                       ``test=registers``            ``STATUS.CORE_RESET`` set, command and ``CORE_STATUS``
                                                                     accesses refused, registers kept, no event from the
                                                                     stopped field, no frame left pending; with the APB side
                                                                     out of reset, descriptor writes still work
``presetn`` alone                      ``test=reset_alone``,         ``presetn`` (200 ns) while both engines run: registers
                                       ``test=registers``            at reset values, ``irq`` low, both engines finish with
                                                                     outputs equal to the model's; an access held across
                                                                     ``presetn`` completes after it
Each reset in mid-traffic              ``test=reset_alone``,         the cases above, and six resets of minimum length
                                       ``test=reset_min,seed=3``     (``rst_n``, ``presetn``, both, twice each) at random
                                                                     times into random commands, strobes and register
                                                                     accesses with random AXI stalls; afterwards nothing
                                                                     moves until a command, and a new estimation and field
                                                                     come out right
Access in the first cycle after        ``test=reset_alone``,         ``START_EST`` in each of the first ten ``pclk`` cycles
``rst_n``                              ``test=registers``,           after ``rst_n``: refused with no effect, or accepted
                                       ``test=reset_cross``          and run exactly once; ``COMMIT_FRAME`` in each of the
                                                                     first four
Access in the first cycle after        ``test=reset_alone``,         the first read after ``presetn`` returns the
``presetn``                            ``test=reset_cross``          identifier; ``COMMIT_FRAME`` in each of the first four
                                                                     ``pclk`` cycles, refused with no effect or taken
Access in the first cycle after        ``test=reset_cross``          ``COMMIT_FRAME`` in each of the first four ``pclk``
both                                                                 cycles
Resets at minimum length, alone        ``test=reset_min,seed=3``,    ``rst_n`` and ``presetn`` at minimum length across a
                                       ``test=registers``,           command handshake and in random traffic; ``rst_n``
                                       ``test=reset_cross``          before each first-cycle command; every reset of the
                                                                     event sweep
Resets at minimum length, together     ``test=reset_min,seed=3``,    both at the start, across a command handshake, in random
                                       ``test=reset_cross``          traffic, across the event handshake
From a random start state              ``test=reset_cross``,         in ``reset_cross`` the simulator starts every flop and
                                       ``test=reset_min,seed=3``     memory at a random value (seed 7) and both resets at
                                                                     minimum length follow, after which the registers
                                                                     read their reset values, no AXI transfer or event
                                                                     comes and an estimation comes out right; in
                                                                     ``reset_min`` random traffic brings the design to a
                                                                     random state before each of its six resets
In each cycle of the command           ``test=reset_min,seed=3``,    in ``reset_min`` ``rst_n`` in each ``clk`` cycle of a
handshake                              ``test=reset_cross``          ``START_EST`` handshake (83) and ``presetn`` in every
                                                                     second; in ``reset_cross`` both in each ``clk`` cycle
                                                                     (83)
In each cycle of the event             ``test=reset_cross``          ``rst_n``, ``presetn`` and both in each of the 106
handshake                                                            ``clk`` cycles from a field's last write response to
                                                                     after its field done event: the event comes at most
                                                                     once, nothing moves after the reset, and the next
                                                                     field's event comes
``rst_n`` with transfers waiting       ``test=reset_alone``          ``rst_n`` (64 ns) at 0.1, 0.3, 0.5, 0.7 and 0.9 of a
                                                                     ``clk`` period after an edge at which a read waits
                                                                     for ARREADY, a write for AWREADY or WREADY, and
                                                                     RREADY and BREADY are high
``presetn`` in an access phase         ``test=reset_alone``          ``presetn`` 1, 4 and 7 ns into the access phase of a
                                                                     read, which does not complete
``field_start`` high through           ``test=reset_alone``          ``field_start`` high when ``rst_n`` (64 ns) ends,
``rst_n``                                                            once after starting field 0 and once risen during
                                                                     the reset: for 3 us no AXI transfer, event or busy
                                                                     bit, and ``FIELD`` 0 with ``FRAME_PENDING`` kept;
                                                                     the next rising edge starts field 0 with the
                                                                     committed frame
Held field number and overrun          ``test=reset_cross``          ``rst_n`` (64 ns) 0 to 44 ns after the rise of
count under ``rst_n``                                                ``field_start``, in 1 ns steps, for the start of
                                                                     field 2 and for the second late start of a field 0.
                                                                     ``CORE_STATUS`` is read every third ``pclk`` cycle,
                                                                     at a phase that turns with the step, until it
                                                                     returns PSLVERR. Every read answered OKAY shows
                                                                     ``FIELD`` 1 or 2 (``OVERRUN_COUNT`` 1 or 2), and the
                                                                     new value is read in some steps
=====================================  ============================  ==========================================================

Engine cases
------------

=====================================  ============================  ==========================================================
Case                                   Run                           What the run does
=====================================  ============================  ==========================================================
Frame with no block                    ``test=registers``            a field from the frame register as reset (all zero),
                                                                     ``START_EST`` with ``WIDTH`` 0 and with ``HEIGHT`` 0,
                                                                     and field 0 of a committed frame with ``HEIGHT`` 0:
                                                                     not busy four ``pclk`` cycles later, the done event
                                                                     set, and no AXI transfer for 2 us
WREADY held after the fifth beat       both ``test=stalls`` runs     in a quarter of the plane bursts WREADY is low for
                                                                     90 ``clk`` cycles after the fifth beat and high to
                                                                     the last, on top of the random stalls; the slicer's
                                                                     assertions hold and every plane word equals the
                                                                     model's
=====================================  ============================  ==========================================================

The sign-off command also repeats every run on the synthesized and the routed
netlists from three random starts and from all ones. Not covered by any run:
the other four event handshakes one cycle at a time (they are the same
generated logic as field done), the synchronized status levels, and a
``field_start`` edge against ``presetn``.

Known limitations
=================

Each output block is warped with its own smoothed vector. Where an object moves
into blocks whose own vector is zero (a bar moving on black), the part of the
object that lands in those blocks is not drawn. The planned change selects each
output block's vector from its 9x5 neighbourhood: the warp reads the vectors of
the blocks up to four columns and two rows away, and takes the vector of a
neighbour whose displaced block covers this block's centre, a moving vector
before a zero one and the nearest neighbour first, else the block's own vector.
It is not built yet.
