release-5: the closing make signoff of release 1.1
===================================================

``make signoff`` in a fresh clone of commit bb970a3 (RTL a841575) under
``/work``, with an empty ``build/`` and an empty ``signoff/pending`` as
committed, from 15:01 UTC (``SIGNOFF_JOBS=14`` in the environment, which
sets sign-off's job count). No script was changed while it ran. Against
release-2 it carries the larger hold margins of the SRAM inputs and port
paths at global route (run ``groute-4``), the constraints read after the
parasitics, the extraction read for each corner (run ``corr-1``), and the
routed ECO in rounds (run ``eco-1``).

Stage figures (the flow's own lines)::

    place: 63683 cells, 9467 um2, taps 99 um2, macros 23595 um2, utilization 52.7%
    place: flavours RVT 45309, LVT 7663, SLVT 10711 (16.8% SLVT)
    scan_order: 16 chains of 738 to 739 flops, 1373 links between clusters, 3 lockup latches (was 5), 0 empty nets removed
    cts: clk     SS insertion 448.7 ps (411.4 to 493.4), skew 82.0 ps over 11724 registers
    cts: clk     TT insertion 334.3 ps (310.7 to 367.8), skew 57.1 ps over 11724 registers
    cts: clk     FF insertion 269.4 ps (247.7 to 297.0), skew 49.3 ps over 11724 registers
    hold_buffers: total 1923 scan_link 70 functional_d 0 sram_input 2 chained 0 other 1851 delay_cells 1923
    [INFO GRT-0018] Total wirelength: 973570 um
    route: global route overflow in 0 gcells
    route: port budgets of clk count from u_table.bank_entry[51]$_SDFF_PN0_/CLK
    route: setup repaired: SS setup worst slack -2.5 ps, total negative slack -4.5 ps
    route: setup repaired: FF hold worst slack -12.2 ps, total negative slack -478.6 ps
    route: hold repair margin 10.0 ps more at 396 clock pins of class port
    route: hold repair margin 15.0 ps more at 24 clock pins of class sram
    route: 1410 hold cells added at global route
    route: repaired: SS setup worst slack -26.6 ps, total negative slack -40.9 ps
    route: repaired: SS hold worst slack 14.4 ps, total negative slack 0.0 ps
    route: repaired: TT hold worst slack 15.2 ps, total negative slack 0.0 ps
    route: repaired: FF hold worst slack 8.0 ps, total negative slack 0.0 ps
    hold_buffers: total 3333 scan_link 191 functional_d 10 sram_input 2 chained 10 other 3120 delay_cells 3329
    route: 0 DRC violations after detailed route
    route: detailed route 2406 s
    eco: routed: SS setup worst slack -37.5 ps, total negative slack -272.8 ps
    eco: routed: SS hold worst slack -7.5 ps, total negative slack -7.5 ps
    eco: routed: TT hold worst slack -6.9 ps, total negative slack -6.9 ps
    eco: routed: FF hold worst slack -11.0 ps, total negative slack -11.0 ps
    eco: setup round 1, 88 cells to a faster flavour, SS setup 2.7 ps
    eco: hold round 1, 0 cells to a slower flavour (2 registers or fixed cells and 0 cells of the slowest flavour on the paths), hold SS -7.5 TT -6.9 FF -11.0 ps
    eco: round 1, 1 delay cells at 1 hold endpoints (scan 1), 0 with too little setup
    eco: round 1, 44 nets to route again
    eco: round 1, 0 DRC violations after the ECO route
    eco: 1 delay cells in 1 routed rounds
    eco: hold met with the margin of 3.0 ps at SS, TT and FF
    eco: after the ECO: SS setup worst slack 2.7 ps, total negative slack 0.0 ps
    eco: after the ECO: SS hold worst slack 8.1 ps, total negative slack 0.0 ps
    eco: after the ECO: TT hold worst slack 6.7 ps, total negative slack 0.0 ps
    eco: after the ECO: FF hold worst slack 3.3 ps, total negative slack 0.0 ps
    eco: 1929 s
    finish: worst SRAM clock slew 45.6 ps at TT (limit 60 ps)

The build is not an exact repeat of groute-4's: the tree stage of this
clone placed one cell mirrored (``_093423_``, FN where groute-4's build
has N; the two tree databases' DEF differ in that line alone, though the
stage's log lines are the same), and global route then picked another
register for the port budgets and went its own way (SS setup after its
repair -26.6 ps against -49.3). So a rebuild repeats the stages only
to within such a flip at the tree stage, and its figures from global
route on can differ from this run's by a few ps.

Sign-off (``build/signoff/full.out``), 17:27 to 17:55 UTC::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 304 s
            pass setup/func/SS: 0.002658 ns (at least 0), u_exposure.forward$_SDFF_PN0_/QN to u_exposure.u_filled_sell.u_ram/wdata_in[48]
            pass hold/func/SS: 0.008129 ns (at least 0), u_park.entry_key[94]$_DFF_P_/QN to u_table.g_bank[2].u_bank.buffer_entry[143]$_DFF_P_/SI
            pass hold/func/TT: 0.008328 ns (at least 0), order_data[0] to u_order_input.skid_slot[112]$_DFFE_PP_/D
            pass hold/func/FF: 0.003325 ns (at least 0), u_table.g_bank[0].u_bank.buffer_entry[164]$_DFF_P_/QN to u_table.g_bank[0].u_bank.u_way1.u_ram/wd_in[36]
    PASS  ir           2 of 2 items passed, 974 s
            pass drop/VDD: 1.2779 % (at most 3), 8.94 mV at clkbuf_leaf_367_clk_regs (251.262, 50.49)
            pass drop/VSS: 1.3641 % (at most 3), 9.55 mV at clkbuf_3_7_0_clk_regs (251.1, 53.46)
    PASS  drc          3 of 3 items passed, 1445 s
    PASS  rtl          7 of 7 items passed, 1761 s
    SIGNOFF PASS dcr_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift-mode items pass on the same hold paths. Every check passed:
placement, size, design, structure, grid, bench, macros, coverage (99.7%
of lines, 99.6% of branches), crossings, equiv, parasitics, electrical,
slack, corners, lvs, power (143.7 mW at TT), gatesim (22 of 22),
exceptions, constrained, clocks (slew 38.4 ps at TT, port registers within
35.6 ps of the mean), sdc, ir, routing, mutants (30 of 30, 19 of 20), drc
(258 rules), rtl and goals (1,000 records a kcycle, latency 11, die 65,254
um2). The worst setup and hold path of each mode and corner is in
``release-5-paths.txt``; ``runs/signoff.csv`` is this run's record.

=========================  ==========  ==========  ==========
Figure (sign-off)          release-2   release-4   release-5
=========================  ==========  ==========  ==========
setup at SS                +2.7 ps     +2.7 ps     +2.7 ps
hold SS                    -16.0 ps    +3.1 ps     +8.1 ps
hold TT                    -6.8 ps     +6.8 ps     +8.3 ps
hold FF                    -7.9 ps     -1.2 ps     +3.3 ps
endpoints missing hold     13          7           0
delay cells of the ECO     0           122         1
hold cells in all          2,575       2,697       3,334
IR drop VDD / VSS          1.28/1.35%  n/m         1.28/1.36%
power at TT                143.6 mW    n/m         143.7 mW
=========================  ==========  ==========  ==========

Hold cells of the final database (``scripts/hold_buffers.tcl`` of 5d7185c,
which also counts the ECO's cells)::

    hold_buffers: total 3334 scan_link 192 functional_d 10 sram_input 2 chained 10 other 3120 delay_cells 3330 eco_cells 1

Own checks (``build/signoff/summary.txt``, 17:59 UTC): floorplan 11 of 11,
scan shift 19 of 19 on the final netlist, four-state 11 of 11, SLVT 15.6%
(10,946 of 70,192), GDS layers 7 of 7; ``signoff.sh: 0 unlisted
failures``. ``scripts/check_views`` read back 18 of 18 views.

The release run on the same build (``signoff run signoff/dcr_engine.toml
--release -j 14``, 17:56 to 18:31 UTC)::

    SIGNOFF PASS dcr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
