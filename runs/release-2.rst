release-2: one make signoff from a clean clone
==============================================

``make signoff`` in a fresh clone of commit 437647f (RTL a841575), with an
empty ``build/`` and an empty ``signoff/pending``, from 05:05 to 07:59 UTC.
No script was changed while it ran. It carries every change of the closure
work: the synthesis fix of rtl-1, the grid of ir-2, the outline taken as
given, the chains ordered by the built tree, mouth buffers on their own
drivers, hold repaired on global-route parasitics with the HB delay cells,
and the routed ECO by flavour swaps.

Stage figures (the flow's own lines)::

    place: 63683 cells, 9467 um2, taps 99 um2, macros 23595 um2, utilization 52.7%
    place: flavours RVT 45309, LVT 7663, SLVT 10711 (16.8% SLVT)
    scan: 16 chains, 11821 flops, lengths 738 to 739, 5 lockup latches
    scan_order: 16 chains of 738 to 739 flops, 1373 links between clusters, 3 lockup latches (was 5), 0 empty nets removed
    cts: clk     SS insertion 448.7 ps (411.4 to 493.4), skew 82.0 ps over 11724 registers
    cts: clk     TT insertion 334.3 ps (310.7 to 367.8), skew 57.1 ps over 11724 registers
    cts: clk     FF insertion 269.4 ps (247.7 to 297.0), skew 49.3 ps over 11724 registers
    hold_buffers: total 1923 scan_link 70 functional_d 0 sram_input 2 chained 0 other 1851 delay_cells 1923
    [INFO GRT-0018] Total wirelength: 974001 um
    route: global route overflow in 0 gcells
    route: repaired: SS setup worst slack -0.1 ps, total negative slack -0.1 ps
    route: repaired: FF hold worst slack 7.3 ps, total negative slack 0.0 ps
    hold_buffers: total 2575 scan_link 188 functional_d 8 sram_input 2 chained 7 other 2370 delay_cells 2575
    route: 0 DRC violations after detailed route
    route: detailed route 2621 s
    eco: routed: SS setup worst slack -15.4 ps, total negative slack -26.5 ps
    eco: routed: FF hold worst slack -8.4 ps, total negative slack -993.3 ps
    eco: setup round 1, 24 cells to a faster flavour, SS setup 2.7 ps
    eco: hold round 1, 268 cells to a slower flavour, hold -12.6 ps
    eco: after the ECO: SS hold worst slack -12.6 ps, total negative slack -13.7 ps
    eco: after the ECO: FF hold worst slack -8.4 ps, total negative slack -210.7 ps

Sign-off (``build/signoff/full.out``)::

    FAIL  slack        30 of 36 items passed, 396 s
            fail hold/func/SS: -0.015966 ns (at least 0), scan_in[8] to u_update.candidate_entry[389]$_DFF_P_/SI; 2 of 26226 endpoints miss
            fail hold/func/TT: -0.006828 ns (at least 0), scan_in[8] to u_update.candidate_entry[389]$_DFF_P_/SI; 2 of 26226 endpoints miss
            fail hold/func/FF: -0.007858 ns (at least 0), u_table.g_bank[7].u_bank.buffer_entry[144]$_DFF_P_/QN to u_exposure.word[44]$_DFF_P_/SI; 13 of 26226 endpoints miss
    PASS  ir           2 of 2 items passed
            pass drop/VDD: 1.2844 % (at most 3), 8.99 mV at clkbuf_leaf_367_clk_regs (251.262, 50.49)
            pass drop/VSS: 1.3509 % (at most 3), 9.46 mV at clkbuf_3_7_0_clk_regs (251.1, 53.46)
    PASS  rtl          7 of 7 items passed
            pass registers: 11795 of 11947 registers' next states proved equal to the RTL
    PASS  drc          3 of 3 items passed (258 rules)
    SIGNOFF FAIL dcr_engine (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The shift-mode hold items fail on the same paths. ``lock`` is not
applicable in a clone outside the project's folder; ``signoff lock`` in the
project's folder gives LOCK PASS. Own checks: floorplan 11 of 11, scan
shift 19 of 19 on the final netlist, four-state 11 of 11, SLVT 15.7%
(10,915 of 69,419), GDS layers 7 of 7. The worst path of each mode, corner
and check is in ``release-2-paths.txt``.

=========================  ==========  ==========
Figure                     release-1   release-2
=========================  ==========  ==========
cells in the final netlist 77,738      69,439
hold cells                 10,301      2,575
SS setup (sign-off)        +6.8 ps     +2.7 ps
hold SS / TT / FF          +9.9 /      -16.0 /
                           -11.9 /     -6.8 /
                           -26.6 ps    -7.9 ps
endpoints missing hold FF  67          13
IR drop VDD / VSS          23.1/22.7%  1.28/1.35%
rtl check                  fail        pass
routed wire                825,503 um  845,608 um
=========================  ==========  ==========

Hold was met on global-route parasitics (FF +7.3 ps with an 8 ps margin)
and lost up to 20 ps on extraction. Two kinds of endpoint miss. The first
flop of chain 8, in the latest cluster of its tile, takes ``scan_in[8]``
straight from the port buffer, whose input is timed from the mean clock
arrival, so the tree-ordered chains put a late capture right behind a port.
The others are SRAM write-data pins, which the kit's views give 50 ps of
hold, and one link between two clusters whose arrivals changed between the
tree's estimate and extraction. The routed ECO's slower flavours mended
none of the worst, since their cells had no slower flavour. The next
step, delay cells on the routed database, is run release-3.
