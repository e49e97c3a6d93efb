cts-1: clock trees on the scan-stitched design
==============================================

The clock tree stage on ``5_scan.odb`` (16 chains stitched, SS setup -0.4 ps
with ideal clocks). The 20 SRAM clock pins were taken off the tree before it
was built and hung on the register tree after, each through a buffer at its
channel mouth. ``clk_ctl`` came out 198.9 ps early and was balanced to
``clk`` with six buffers. The SDC was read again once the tree was built, so
the port budgets count from the mean arrival.

::

    cts: clk     SS insertion 411.2 ps (388.0 to 450.5), skew 62.5 ps over 11727 registers
    cts: clk_ctl SS insertion 402.4 ps (392.8 to 407.0), skew 14.2 ps over 100 registers
    cts: before repair: SS setup worst slack -172.3 ps, total negative slack -7154.5 ps
    cts: before repair: FF hold worst slack -88.7 ps, total negative slack -81571.0 ps
    [INFO RSZ-0046] Found 7411 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6092 hold buffers.
    cts: SS setup worst slack 1.6 ps, total negative slack 0.0 ps
    cts: FF hold worst slack 2.2 ps, total negative slack 0.0 ps
    cts: worst SRAM clock slew 165.0 ps at TT (limit 60 ps)

================================  ==========  ==========
Figure                            before      after repair
================================  ==========  ==========
SS setup WNS                      -172.3 ps   +1.6 ps
SS hold WNS                       -44.5 ps    +18.2 ps
FF hold WNS                       -88.7 ps    +2.2 ps
cells                             67,809      81,006
================================  ==========  ==========

Most hold buffers sit at the SRAM inputs. The kit's SRAM views ask for 50 ps
of hold on every input, and the ways' clocks arrive late at the end of their
own leaves, after the flops that launch their address and data. The cell count
grows by a fifth, which the next run must bring down: the SRAM leaves should
be earlier, not the data later.

The slew at the SRAM clock pins, 163 to 165 ps at the typical corner on the
tree stage's minimum-width estimate, is far over the 60 ps limit (design
review, finding 6). The buffer at each mouth is there, but the 84 um leaf up
the macro to its clock pin is not yet a wide M7 wire. This stays open until
the routed and extracted leaves are measured.

``clk_ctl`` is balanced at SS only: it is 28 ps early at TT and 38 ps at FF,
which sign-off's port-register check may not accept.
