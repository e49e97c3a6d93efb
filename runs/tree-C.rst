tree-C: first latency balance (attempt 1)
=========================================

The first tree design of release 1.2: the LVT tree of ``tree-A``, the
ways' and register files' mouth drivers hung two levels above the leaf's
driver with a lead of 30 ps at FF for all of them, and a balance that
fitted each leaf group's shortfall at SS, TT and FF by least squares
(weights the inverse square of the skew targets) and padded with RVT and
then SLVT ``BUFx2`` cells. Stages from placement to global route, in their
own folder at 8 threads, on the placement without mirroring (commit of
this record's plan). The tree stage::

    clock_balance: round 1, 1375 leaf groups, BUFx2_ASAP7_75t_R pads, SS 353.4 to 412.5 (aim 412.5), TT 273.8 to 314.4 (aim 314.4), FF 228.9 to 265.9 (aim 265.9)
    cts: 491 clock pads
    cts: clk_ctl 218.6 ps early at SS
    cts: clk_ctl -87.4 ps early at SS after 13 buffers of 16.4 ps
    cts: clk     SS insertion 408.8 ps (386.8 to 431.2), skew 44.4 ps over 11724 registers
    cts: clk     TT insertion 313.1 ps (297.7 to 325.8), skew 28.2 ps over 11724 registers
    cts: clk     FF insertion 259.7 ps (246.7 to 275.8), skew 29.1 ps over 11724 registers
    hold_buffers: flop_d 199 flop_si 27 sram_input 62 output_port 0 other 0 mixed 4 unexpected 0 total 292

Global route::

    route: 693 hold cells added at global route
    route: repaired: SS setup worst slack -3.3 ps, total negative slack -3.3 ps
    route: repaired: FF hold worst slack 8.0 ps, total negative slack 0.0 ps
    hold_buffers: flop_d 299 flop_si 152 sram_input 526 output_port 0 other 0 mixed 8 unexpected 0 total 985

=====================  ===============  ===============
Figure                 release-5        tree-C
=====================  ===============  ===============
skew SS / TT / FF      82.0/57.1/49.3   44.4/28.2/29.1
insertion at SS        448.7            408.8
hold cells, tree       1,923            292
hold cells, groute     3,333            985
SRAM input cells       2,787            526
flop D and SI cells    531              451
SS setup after groute  -26.6            -3.3
=====================  ===============  ===============

The skew halved but missed the targets. The fit traded the corners
against each other: a group early at SS and on time at FF got a pad that
made it late at FF, and the fine pads in the last rounds raised the
latest arrival at every corner (``clock_groups``: output word leaves 21 ps
early at SS, write-buffer leaves of bank 5 22 ps late at SS). The
``clk_ctl`` balance took its step from the first buffer, which also
relieves the port's driver, and overshot to 87 ps late at SS. The ways'
lead of 30 ps took the SRAM input hold cells from 2,787 to 526, but the
register files, which carry the block's worst setup path at SS, should
not lead. Not routed: the design changed before detailed routing.
