Implementation runs
===================

Every run is built by ``make`` from the commit given. Timing is at the aged SS
corner with the derates and uncertainty of the functional constraints, hold at
FF. Figures before the clock tree use ideal clocks. The SRAM views are typical
only, so every path through an SRAM is an estimate.

===========  ======  ==========  ========  ========  =========  ========  =====  ===========  ======================
Run          LANES   Stage       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Cells (um2)  Record
===========  ======  ==========  ========  ========  =========  ========  =====  ===========  ======================
synth-l4     4       synthesis   0         0         n/a        n/a       n/a    12,066       :doc:`synth_lanes`
synth-l3     3       synthesis   0         0         n/a        n/a       n/a    11,009       :doc:`synth_lanes`
===========  ======  ==========  ========  ========  =========  ========  =====  ===========  ======================
