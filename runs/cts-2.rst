cts-2: clock trees with the ways turned
=======================================

The clock tree stage of the release run ``release-1`` (a clean clone of
f93b9ac, ``make signoff``, RTL a841575), the first with the order-table ways
turned upside down (way 0 R180, way 1 MX), so that each way's clock pin is
0.4 um above its south edge at the channel mouth instead of 84 um up the
channel. The mouth buffer of each way stands in the top logic row under the
pin; the register files keep their pins at the north end and get their
buffer in the rows above them. Placement before it met setup with +0.1 ps
(64,423 cells, 18.3% SLVT), and the scan stage stitched 16 chains of 738 to
739 flops with seven lockup latches, +0.1 ps with ideal clocks.

::

    cts: 20 macro clock buffers at the channel mouths
    cts: clk_ctl 226.3 ps early at SS
    cts: clk_ctl 6.2 ps early at SS after 7 buffers of 31.5 ps
    cts: before repair: SS setup worst slack -191.5 ps, total negative slack -4062.1 ps
    cts: before repair: FF hold worst slack -53.7 ps, total negative slack -41024.1 ps
    [INFO RSZ-0046] Found 7284 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10301 hold buffers.
    cts: SS setup worst slack -0.4 ps, total negative slack -0.4 ps
    cts: SS hold worst slack 6.6 ps, total negative slack 0.0 ps
    cts: FF hold worst slack 5.8 ps, total negative slack 0.0 ps
    cts: clk     SS insertion 455.6 ps (425.7 to 505.8), skew 80.1 ps over 11728 registers
    cts: clk     TT insertion 339.5 ps (320.6 to 381.7), skew 61.2 ps over 11728 registers
    cts: clk     FF insertion 273.8 ps (256.9 to 310.8), skew 53.9 ps over 11728 registers
    cts: clk_ctl SS insertion 451.2 ps (444.5 to 456.6), skew 12.2 ps over 100 registers
    cts: clk_ctl TT insertion 314.9 ps (307.1 to 319.2), skew 12.1 ps over 100 registers
    cts: clk_ctl FF insertion 237.6 ps (229.8 to 241.3), skew 11.5 ps over 100 registers
    cts: worst SRAM clock slew 41.6 ps at TT (limit 60 ps)

================================  ==============  ==============
Figure                            cts-1 (upright)  cts-2 (turned)
================================  ==============  ==============
worst SRAM clock-pin slew, TT     165.0 ps        41.6 ps
SRAM clock latency, TT            late by ~150    342 to 347 ps,
                                  ps (route-1)    clk mean 339.5
clk skew, SS                      62.5 ps         80.1 ps
hold buffers                      6,092           10,301
hold buffers at SRAM inputs       most            668 (write data)
cells after the stage             81,006          77,639
SS setup after repair             +1.6 ps         -0.4 ps
FF hold after repair              +2.2 ps         +5.8 ps
================================  ==============  ==============

The turn closes review finding 6 on the tree stage's estimate: the SRAM
clock pins now see 40.9 to 41.6 ps of slew at TT and are clocked with the
registers around them. The hold buffers moved from the SRAM inputs to the
flops: 5,003 of them drive a scan flop's D or SI pin (a script over
``hold*`` instances of ``6_cts.odb``), 668 an SRAM write-data pin, and 2,887
another hold buffer. The shift paths from one flop's QN to the next one's SI
are short, and the tree's skew between neighbouring leaf clusters (80 ps at
SS) exceeds them, which the scan order by location does not see. Fewer hold
buffers need a chain order that follows the tree's clusters, or a delay cell
in place of BUFx2 chains (the platform bars the HB cells); neither is tried
yet.

``clk_ctl`` is balanced at SS only: 24.6 ps early at TT and 36.2 ps at FF,
as in cts-1.
