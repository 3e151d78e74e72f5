Mutants on the integrated RTL
=============================

``signoff run signoff/mce.toml --only mutants`` drew 30 mutants over all
modules and 20 in control logic, on the RTL at ``LANES`` = 3 after the vector
beat fix (commit "Vector select: one gated word register per beat lane"). It
took 498 s on six cores.

The same draw was run again by the CI script in a clean clone of commit
``c0feffc`` (same RTL) on eight cores, where four more mutants were caught
(16, 93, 106 and 108). The verdict of a mutant can depend on whether a run hits
its time-out, so both results are kept.

Survivor 29 (a stuck bit of the vector row address) was then answered with a
sharper test: the stress stall run now places every base register above 2 MB
(``+high=2aaaa``), so the high bits of the address adders carry ones, and the
protocol checker expects the same high part on every address. A checker told to
expect another high part fails the run at once (3,663 errors). The third run of
the draw, on commit ``fd1df52``, catches it.

==================  ==========  ==========  ==========  ======  =========
Draw                First run   CI run      Third run   Bar     Verdict
==================  ==========  ==========  ==========  ======  =========
All modules         27 of 30    28 of 30    29 of 30    26      pass
Control logic       14 of 20    17 of 20    17 of 20    14      pass
==================  ==========  ==========  ==========  ======  =========

The first attempt failed before any mutant was drawn: with no mutant on, the
workload run failed on the RTL as Yosys reads it, because the vector beat was
written through a part-select indexed by a register on the ungated clock. Only
lane 0 of each beat came out right. The beat register was split into one gated
word register per lane, and the RTL bench and the mutant flow then agreed.

Survivors 16, 93, 106 and 108 of those runs are now set aside by the command
and redrawn, with the note "Each changes only a RAM's idle pins, unused reads or
order of words, or scan mode", so they count neither way.

Current survivors
=================

The draw on commit ``e46325a`` (four jobs, 632 s) left four survivors:

.. code-block:: text

   note: survivor 8 (all): rtl/mce_axi_rd.sv:204: u_axi_rd.rsp_ready[0] stuck at 1 in 'rsp_ready[head_id]', in the logic of u_axi_rd.beat_out (Yosys's $bmux, pin A, bit 0 of 4)
   note: survivor 94 (control): rtl/mce_vsel.sv:287: 'lane == 3'(slot)' stuck at 1, in the logic of u_est.u_vsel.g_slot[7].slot_load
   note: survivor 101 (control): rtl/mce_est_seq.sv:557: u_est.u_seq.fill_chunk[1] stuck at 0 in 'fill_done <= 1'b1;', in the logic of u_est.u_seq.fill_chunk (Yosys's $mux, pin B, bit 1 of 5)
   note: survivor 104 (control): rtl/mce_warp_seq.sv:588: u_wrp.u_seq.ring_wr_valid[1] stuck at 1

Each of them was written by hand into a copy of the RTL outside the repository.
Every bench run, the wide case included, was simulated on that copy and on the
unmodified RTL with a trace line for every change of an output port, from a
start of all zeros and, for 104, also from the start of all ones that the draw
uses. The traces and the RTL show that none of the four can be caught by a check
of what the interface specification defines, so all four stay listed:

=====  ====================================  ===================================================  ==============================
#      Mutant                                Difference at the ports                              Reason it stays
=====  ====================================  ===================================================  ==============================
8      ``rsp_ready[0]`` held at 1 in the     None in any run. Stream 0 is ready whenever the      A difference needs a
       beat dispatch of the read master      estimation is busy, and every current-block read     current-block beat that the
                                             returns before the frame's last vector is written.   block never requested.
94     lane 7 word of the vector beat        Only ``m_axi_wdata[255:224]``, while WVALID is low   The interface specification
       loaded by every store                 or on the partial beat that ends a row, whose        leaves the bytes outside the
                                             ``m_axi_wstrb[31:28]`` are clear (14 trace lines of  strobes free.
                                             the wide run, none under a set strobe). The design
                                             leaves the previous row's lane 7 word there, the
                                             mutant the row's last vector.
101    ``fill_chunk[1]`` cleared in the      None in any run, the wide case included. The         The changed value is dead.
       frame's last refill issue             counter is not read after that issue, and the next
                                             ``START_EST`` reloads it.
104    odd ring write request held at 1      None in any run from either start. With no word      Only a start state differs,
                                             pending, the request rewrites the odd buffer's       and the draw's start puts that
                                             third word at its own address, which holds that      word where nothing reads.
                                             word already. Only before the first odd row after
                                             power-up is the buffer not such a pair, and from
                                             the all-ones start its address is word 31 of slot
                                             7, which no read uses.
=====  ====================================  ===================================================  ==============================

Wide case
=========

No case was wider than eight blocks, which is two window chunks, so the refill
and beat chunk counters never passed 1 and the window slots never wrapped inside
a block row. The case ``wide`` (20 x 16 blocks, five chunks a block row, a last
vector beat of four vectors) now runs with ``edges`` in
``+test=cases +case=edges:wide`` and adds about a second to the bench. It does not catch
101, whose change comes after the counter's last use. Two bad inputs show that
it can fail:

* ``fill_chunk[1]`` held at 0 in every increment, written by hand into a copy of
  the RTL. The edges and wide run fails and the other ten runs pass::

     BENCH FAIL tests/cases/wide/expect_est.hex beat 00000981 written 1 times: got 007ddf81007bfe8e... expected 080000fc080000fc...

* A copy of the case with one wrong byte in ``expect_a_f3.hex``, run on the
  unmodified RTL with ``+case_dir``::

     BENCH FAIL .../wide/expect_a_f3.hex beat 00001380 written 1 times: got b3e18f4148cb710d... expected b3e18f4148cb71...

Results
=======

Both draws ran ``signoff run signoff/mce.toml --only mutants -j 4``. The draw
depends only on the RTL, which did not change, so both drew the same mutants:

==================  =================  =================  ======  =========
Draw                Before, e46325a    After, 609da0c     Bar     Verdict
==================  =================  =================  ======  =========
All modules         29 of 30           29 of 30           26      pass
Control logic       17 of 20           17 of 20           14      pass
Run time            632 s              667 s
==================  =================  =================  ======  =========

``signoff run signoff/mce.toml --only lock,design,bench,coverage,mutants -j 4``
on commit ``609da0c`` passed every one of those checks (lock 2 of 2, design 14
of 14, bench 15 of 15 in 125 s, coverage 3 of 3, mutants 2 of 2 with the same
four survivors in 704 s) and gave ``bench_block_cycles=1458`` and
``bench_warp_block_cycles=133``. Gate-level simulation, which would also run the
wide case on both netlists, was not run.

Draw after the window write data change
=======================================

Commit ``f7a6d3e`` changed the window's refill entries (each shifts its beat
down a word at every write) and the banks' write data select. ``signoff run
signoff/mce.toml --only lock,design,bench,coverage,mutants -j 4`` on that RTL
passed every one of those checks: lock 2 of 2, design 14 of 14, bench 16 of
16 in 124 s, coverage 3 of 3 (lines 99.69 %, branches 99.54 %) and mutants 2
of 2 in 668 s, with ``bench_block_cycles=1458`` and
``bench_warp_block_cycles=133`` as before. ``make model-check`` passed its 32
checks.

==================  =================  =================  ======  =========
Draw                Before, e46325a    After, f7a6d3e     Bar     Verdict
==================  =================  =================  ======  =========
All modules         29 of 30           29 of 30           26      pass
Control logic       17 of 20           18 of 20           14      pass
==================  =================  =================  ======  =========

Survivors 8, 94 and 104 are drawn again and still survive, for the reasons in
the table above. The command now sets mutant 101 (``fill_chunk[1]`` stuck at
0) aside by rule, with mutants 93, 106 and 109 of the control draw and 16 and
31 of the whole draw ("Each changes only a RAM's idle pins, unused reads or
order of words, or scan mode"), so it counts neither way; its entry above
stands. Mutant 31 holds ``entry_valid`` at 1 in a bank's write data select.
It can pick a finished entry's data only when that entry names the same bank
and direction as the entry being written, and consecutive beats always go to
different banks, so no bench run was made to show it.
