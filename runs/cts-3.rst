cts-3: scan chains ordered by the tree, mouth buffers on their own drivers
=========================================================================

Two trials of the tree stage on release-1's scan database (RTL a841575,
the earlier synthesis and the earlier grid), with ``flow/cts.tcl`` as
committed in 87866ad. Trial ``a`` ordered the chains by the tree; trial
``b`` also fed the SRAM mouth buffers from their own drivers. Both ran
``clock_tree_synthesis`` with ``-balance_levels``, which changed no
arrival (skew 79.9 ps at SS against 80.1 in cts-2), and repaired hold with
no margin and with the HB delay cells freed.

In release-1 a short QN-to-SI link often joined two leaf clusters clocked
tens of ps apart, and 4,912 of the tree stage's 10,301 hold cells sat on SI
pins. Trial a stitches the chains again once the tree is built
(``flow/scan_order.tcl``)::

    scan_order: 16 chains of 738 to 739 flops, 1379 links between clusters, 4 lockup latches (was 7), 0 empty nets removed
    cts: before repair: FF hold worst slack -40.8 ps, total negative slack -19042.7 ps

against -53.7 ps and -41,024 ps in cts-2.

The clock arrivals of trial a show where the skew comes from. The clusters
behind the ``u_park`` clock gates arrive first (mean 439.9 ps at SS), those
behind the order-table write-buffer gates last among the gated groups
(463.1 ps), and the latest leaves of all (491 to 506 ps) are the ungated
leaves under banks 6 and 7, fed by ``clknet_6_63__leaf_clk_regs``. That
net's driver stands at (250.6, 60.8) um, and the four mouth buffers of
banks 6 and 7, hung on it at x = 282 to 334 um, loaded its far end. Trial b
puts a driver beside the leaf's own driver, on the same input net, and
hangs the mouth buffers on it, so the leaf nets carry no extra load.

hold_buffers (``scripts/hold_buffers.tcl`` on each database)::

    cts-2:   total 10301 scan_link 4912 functional_d 80 sram_input 357 chained 2887 other 2065 delay_cells 0
    trial a: total 1270 scan_link 46 functional_d 0 sram_input 5 chained 0 other 1219 delay_cells 1268
    trial b: total 990 scan_link 51 functional_d 0 sram_input 1 chained 0 other 938 delay_cells 990

``other`` is a hold cell ahead of combinational logic.

==========================  ==========  ==========  ==========
Figure                      cts-2       trial a     trial b
==========================  ==========  ==========  ==========
clk skew SS / TT / FF (ps)  80.1/61.2/  79.9/61.2/  73.9/46.3/
                            53.9        53.9        43.1
bank 7 way 1 clock, TT      n/m         377.9 ps    362.5 ps
FF hold before repair       -53.7 ps    -40.8 ps    -29.8 ps
hold cells                  10,301      1,270       990
SS setup after repair       -0.4 ps     +0.1 ps     -1.3 ps
FF hold after repair        +5.8 ps     -3.5 ps     -2.2 ps
==========================  ==========  ==========  ==========

cts-2's hold repair had a 10 ps margin; the trials have none, since the
global-route stage now repairs with its own margin. Not measured here:
routing of the new chain order (trial groute-3 global-routed trial a) and
the skew of the closing run's tree.
