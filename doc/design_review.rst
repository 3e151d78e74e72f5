=============
Design review
=============

The plan was checked against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below has its failing case, the fix or the reason for
none, and the test or run that covers it. Findings R1 to R10 were made on the
plan before any design work. Findings R11 to R15 came from a second reading of
the plan and were settled in the specification before the RTL was written.

===  =========================================  ========  ==========================================  ===========================================  ==========================================
#    Finding                                    Severity  Failing case                                Fix                                          Test or run
===  =========================================  ========  ==========================================  ===========================================  ==========================================
R1   Tie rule picks the far corner on flat      serious   An all-black block ties at SAD 0 every-     On equal SADs the zero vector wins, then     Bench case ``flat``: every vector zero,
     blocks                                               where, so (-16, -32) wins and a static      the first in scan order; the merge compares  plane words equal the unmoved field
                                                          stroke gets ghost copies in late fields     (SAD, nonzero, dy, dx)
R2   The 7-cycle warp path cannot reach the     serious   The corner-turn memory has no write mask,   The 7 cycles run from a ring read to the     RTL assertion on the ring-read to staging
     macro write                                          so a word is written 8 cycles after its     pair's entry into the staging row; the       latency; bench run at 500 cycles of read
                                                          first pair                                  row is written the next cycle                latency
R3   Lanes evaluate dx beyond +32               serious   At four lanes the last cycle of a dy row    A lane whose dx exceeds +32 is skipped       Bench case ``pan`` (33 to 36 pixels a
                                                          evaluates dx 33 to 35                                                                    frame): vectors within +-32
R4   AXI ready inputs cannot be registered      serious   An AR flop that misses a handshake offers   ARREADY, AWREADY and WREADY drive only the   Bench runs with random stalls and a
                                                          the same address again                      load enables of two-entry output registers   protocol checker; placed timing of the
                                                                                                                                                   ready paths at SS
R5   APB accepts a start while the core is in   serious   START written with ``rst_n`` low is         Command and core status accesses end with    Bench run writing START during and after
     reset                                                acknowledged and lost                       PSLVERR while the core is in reset           a core reset
R6   Late field 5 at a frame boundary mixes     minor     A field-0 start during field 5 takes the    A late start is counted and skipped; a       Bench case ``frames`` with starts during
     frames                                               descriptor at the wrong time                field-0 start moves the pending descriptor   field 5 and field 2
R7   Frame edges fixed while the frame size is  minor     A 4x3-block frame reads candidates from     Skips and clamps use the programmed width    Bench case ``edges`` (5 blocks by 19 rows)
     programmable                                         other rows                                  and height                                   in estimation and warp
R8   Outline and throughput goal tied to four   minor     An outline from a synthesis at another      The outline comes from the synthesis at the  First synthesis, LANES set, second
     lanes                                                LANES misses 56%                            chosen LANES; the goal is 1,150 x 4 / LANES  synthesis (runs table)
R9   Window bus crosses the inner bank column   minor     M5 is vertical and the banks block M1-M4,   The bus uses M6 over the inner columns;      Global-route congestion map over the
     on one layer                                         so the 512-bit bus has only M6              clock trunks and extra straps stay off it    window groups
R10  SRAM input hold would need about 8,000     minor     Every macro input needs 50 ps of hold at    The SRAM clock pins hang on the register     Hold-buffer count and SRAM pin hold slack
     delay buffers                                        every corner                                tree and arrive early                        at FF after the tree
R11  Moving symbols are cut off, because each   serious   A 32-pixel bar moving 32 pixels a frame:    Open. Selecting each output block's vector   Open; listed in the specification under
     output block is warped with its own                  at t = 213 the blocks ahead of it keep the  from its 9x5 neighbourhood by where the      Known limitations
     vector                                               zero vector and 27 of its 32 columns        neighbours' blocks land is specified as the
                                                          vanish                                      next change of the warp
R12  Smoothing removes the motion of objects    serious   An object whose top row has three static    The row memory keeps raw vectors, and only   Bench case ``smooth``
     on a static background                               neighbours above takes the zero median      blocks whose SAD exceeds ``SMOOTH_SAD`` are
                                                          row after row                               smoothed
R13  The forward-on-a-tie rule overrides a      serious   A symbol that blinks off ties a nonzero     The direction key is (SAD, nonzero,          Bench case ``blink``
     zero backward vector                                 forward vector against a zero backward one  backward)
R14  A start written as a core reset begins is  serious   The APB write ends before the pclk copy of  A command write is held until the core       Bench run ``resets`` with the core reset
     accepted and lost                                    the core reset rises                        acknowledges, and fails with PSLVERR if the  asserted at each offset of the handshake
                                                                                                      core reset is seen first
R15  Plane bursts can cross a 4 KB page         minor     A base of 0x80000020 puts block 15 across   Base registers hold address bits 39:8, so    Bench protocol checker rejects a burst
                                                          0x80001000                                  every base is 256-byte aligned               across a 4 KB page
===  =========================================  ========  ==========================================  ===========================================  ==========================================

Checked and held: the macro area (10,694 um2) and the core estimate (about
221 x 147 um), the window group size (47.4 x 86.4 um), the pins per edge, the
search and warp cycle counts, the bit widths of the SAD, the vector word and the
bilinear sum, the single-port budget of every macro, the 64 ns minimum reset
against both reset-state crossings, and the SRAM read path.
