Placement at three lanes
========================

This run takes the RTL at ``LANES`` = 3 from synthesis through detailed
placement with ``make place`` (the CI part is ``make ci-flow``). The synthesized
netlist has 77,561 instances, 14,394 flip-flops (13,740 on ``clk``, 676 on
``pclk``) and 10,510 um2 of cells.

Floorplan
---------

ABC's 5,222 buffers are removed, every ``DFFHQNx1`` becomes an ``SDFHx1``, and
the core is sized on the rest::

    floorplan: instances 21872.8 um2, core 242.028 x 161.460 um, utilization 55.97%
    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 248.508 165.780 ) um

The die margins are 3.24 um east and west and 2.16 um north and south, which
keeps the die at 3:2 (1.499) as well as the core. The floorplan stage takes
37 s.

Global placement and scan
-------------------------

The chains are stitched after a first placement without the pins: 30 chains of
458 ``clk`` flops at most (``scan_in[0]`` to ``scan_in[29]``) and two of 338
``pclk`` flops (``scan_in[30]`` and ``scan_in[31]``)::

    scan_enable_tree: 14558 pins under 775 buffers in 3 levels
    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO RSZ-0038] Inserted 4456 buffers in 1748 nets.
    [INFO GPL-0041] Total routing overflow: 3.5632
    [INFO GPL-0042] Number of overflowed tiles: 146 (0.12%)
    write_stage: 3_2_scan.odb after 462 s

Every CI check passed on this database, and ``signoff run --early`` on it gave
PASS for lock, placement (taps), exceptions, constrained and sdc.

Repair and detailed placement
-----------------------------

``repair_design`` fixed 36 slew violations with 56 buffers, and
``repair_timing`` found no setup violation. Detailed placement moved cells by
0.2 um on average and 10.9 um at most, and ``check_placement`` is clean.

========================  ==================  ==================
Figure                    global placement    detailed placement
========================  ==================  ==================
Worst setup slack, SS     +84.4 ps            +81.3 ps
Setup TNS                 0                   0
Worst hold slack, FF      not reported        -16.6 ps
Cells (um2, no taps)      11,902              11,909
Utilization               n/a                 57.84%
SLVT share                4.6%                4.6%
========================  ==================  ==================

The worst setup path is the 14-bit count in the slicer
(``turn_read_done[2]`` to ``turn_read_done[13]``, a chain of ten OR gates)::

    u_wrp.u_slicer.turn_read_done[13]$_SDFFE_PP0P_/D  941.78  860.53   81.25 (MET)
    u_wrp.u_seq.g_layout[2].u_gate.u_icg/ENA          924.38  809.45  114.93 (MET)
    u_wrp.u_warp.g_param[2].u_gate.u_icg/ENA          924.38  809.42  114.95 (MET)
    u_est.u_window.g_bank[7].u_fwd.u_macro/wd_in[54]  920.00  796.11  123.89 (MET)
    u_est.u_sad.g_lane[2].u_lane.sum1_q[1][115]$_DFF_P_/D  939.91  815.77  124.14 (MET)

The worst hold is at the corner-turn write data
(``u_wrp.u_slicer.u_turn1.u_macro/wd_in[119]``, -16.6 ps at FF), from the
SRAM's 50 ps hold against ideal clocks. It is left to the clock tree, where the
SRAM clock pins are planned to arrive early (design review R10).

Not checked here
----------------

The clock tree, routing, extracted parasitics and hold after the tree are later
stages. Shift mode is read and checked for objects, but its registers behind
clock gates are untimed in OpenSTA while ``scan_en`` is held at 1, so shift
timing rests on signoff. The picture ``place_lanes3.png`` shows the placed
design by unit.
