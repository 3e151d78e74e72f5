Sign-off on the globally routed database
========================================

Run ``signoff-grt`` is the whole sign-off run of ``signoff/mce.toml`` in both
modes and at every corner, on the database of run ``grt-l3``, because detailed
routing stops on one SRAM's pins (``runs/route_lanes3.rst``)::

    signoff run signoff/mce.toml -D stage=5_1_grt --out build/signoff/mce -j 6

The verdict was FAIL, with 13 checks passed::

    SIGNOFF FAIL mce (not signed off): 13 passed; failed: rtl, routing, power, ir, drc, lvs,
    corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record;
    open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

==============  ========  =====================================================
Check           Result    Note
==============  ========  =====================================================
lock, design    pass
bench           pass      15 of 15 items, block_cycles 1458, warp 133
gatesim         pass      22 of 22, the bench on both netlists, 878 s
coverage        pass      99.7% lines, 99.5% branches
mutants         pass      survivors 94, 101 and 104 as before
size            pass      77,541 synthesized cells
structure       pass      with the listed constant and unread ports
equiv           pass      synthesized against routed netlist, scan_en = 0
crossings       pass      13 of 13
placement       pass      taps, legality
macros, grid    pass      19 of 19, 7 of 7
rtl             fail      3 outputs, 3,576 registers and 3 SRAM inputs differ
routing         fail      no detailed route (92,786 of 92,869 nets open)
timing checks   error     no routed wires to extract
power, ir       error     no routed wires to extract
drc, lvs        error     no GDS
record          error     no recorded figures yet
goals           open      bench_block_cycles 1458 against the locked 1150
==============  ========  =====================================================

The check ``rtl`` compares the routed netlist with the RTL register by register.
It found no partner for 1,521 RTL registers, and in its random runs three
outputs (``m_axi_awid`` and ``m_axi_awlen[1:0]``), 3,576 registers and three
ring address bits differ. The same netlist passes ``equiv`` against the
synthesized netlist, and the bench passes on both netlists, so the difference
lies between the RTL as the check reads it and the synthesized netlist, or in
states that the bench never reaches. The cause is not found yet, and the
items stand in ``signoff/pending``.

Every miss is listed in ``signoff/pending`` with its figure. The timing,
power and layout checks have not been judged at all, so the design has no
sign-off figure for slack, slew, skew at the ports, power or IR drop.
