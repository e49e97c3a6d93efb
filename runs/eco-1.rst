eco-1: the routed ECO in rounds, on groute-4's routed database
==============================================================

``flow/eco.tcl`` of aa39cdb (unchanged in bb970a3) on groute-4's routed
database, 12 threads, the extraction read for each corner and then the
constraints; hold margin 3 ps::

    eco: port budgets of clk count from u_table.g_bank[5].u_bank.buffer_entry[97]$_DFF_P_/CLK
    eco: routed: SS setup worst slack -39.4 ps, total negative slack -298.6 ps
    eco: routed: SS hold worst slack -5.4 ps, total negative slack -5.4 ps
    eco: routed: TT hold worst slack -5.1 ps, total negative slack -5.1 ps
    eco: routed: FF hold worst slack -9.4 ps, total negative slack -9.4 ps
    eco: 2 pins over their slew limit
    eco: setup round 1, 106 cells to a faster flavour, SS setup 7.6 ps
    eco: no faster flavour for _080192_ (INVx8_ASAP7_75t_SL)
    eco: slew round 1, 1 drivers to a faster flavour, 0 pins over their limit
    eco: hold round 1, 0 cells to a slower flavour (6 registers or fixed cells and 0 cells of the slowest flavour on the paths), hold SS -5.4 TT -5.1 FF -9.4 ps
    eco: round 1, 3 delay cells at 3 hold endpoints (scan 3), 0 with too little setup
    eco: round 1, 309 nets to route again
    eco: round 1, 0 DRC violations after the ECO route
    eco: round 1: SS setup worst slack 7.6 ps, total negative slack 0.0 ps
    eco: round 1: SS hold worst slack 8.3 ps, total negative slack 0.0 ps
    eco: round 1: TT hold worst slack 8.0 ps, total negative slack 0.0 ps
    eco: round 1: FF hold worst slack 4.0 ps, total negative slack 0.0 ps
    eco: 3 delay cells in 1 routed rounds
    eco: hold met with the margin of 3.0 ps at SS, TT and FF
    eco: 1615 s
    hold_buffers: total 3345 scan_link 199 functional_d 10 sram_input 3 chained 10 other 3123 delay_cells 3341 eco_cells 3

The three short endpoints are scan links with no cell between the two
flops (the worst, ``u_table`` bank 7 ``buffer_entry[144]`` to
``u_exposure.word[44]`` SI), so the flavour swaps found nothing to slow
down. One round sufficed; the loop's later rounds did not run.

Sign-off's ``slack`` check alone on the ECO's database
(``signoff run --only slack``, the database as ``8_final.odb``)::

    PASS  slack        36 of 36 items passed, 260 s
    figures: period_ns=1.111 setup_slack_ns=0.010343 hold_slack_ns=0.004021

=========  ==============  ==============  ===============  ==============
Mode       SS setup / hold TT setup / hold FF setup / hold  flow (SS setup,
           (ps)            (ps)            (ps)             FF hold)
=========  ==============  ==============  ===============  ==============
func       +10.3 / +8.3    +69.3 / +8.1    +97.0 / +4.0     +7.6 / +4.0
shift      +1,957 / +8.3   +2,112 / +8.1   +2,199 / +4.0
=========  ==============  ==============  ===============  ==============

Hold agrees with the flow's to 0.1 ps. Setup at SS reads 2.7 ps better in
sign-off, on a path from a port, whose budget counts from the register
that each session picks. This is a trial on the main checkout's build,
not a release; the closing run ``release-5`` builds the same stages from
a clean clone of bb970a3.
