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

Survivors, each of which wants a sharper test. The right-hand column is a
reading of the mutant, not yet tried:

=====  ========  ===========================================================  ===========================================
#      Draw      Mutant                                                       Likely test        
=====  ========  ===========================================================  ===========================================
8      all       ``u_axi_rd`` ``rsp_ready[0]`` stuck at 1 in the beat         current-block stream held off while its
                 dispatch                                                     beats arrive (needs a stall on that stream)
16     all       ``u_est.u_vsel.u_row0`` read valid stuck at 1                a row-memory read checked after an idle gap
29     all       ``u_wrp.u_seq.vec_row_addr[17]`` stuck at 0                  caught since bases sit above 2 MB in the
                                                                              stress stall run
93     control   ``u_wrp.u_seq`` case ``S_ORIGIN`` match stuck at 1           a vertical fraction that differs between
                                                                              consecutive blocks
94     control   ``u_est.u_vsel`` lane 7 load stuck at 1                      a partial last beat whose unused lanes are
                                                                              compared with the initial memory
101    control   ``u_est.u_seq.fill_chunk[1]`` stuck at 0                     a frame wider than eight chunks
104    control   ``u_wrp.u_seq`` ring write valid stuck at 1                  ring contents checked after a stall
106    control   ``u_est.u_seq`` beat line compare stuck at 0                 a longer refill burst sequence
108    control   ``u_wrp.u_seq`` request load stuck at 1                      tile requests with ready held low
=====  ========  ===========================================================  ===========================================
