groute-3: hold repaired on global-route parasitics
==================================================

A trial of the global-route stage (``flow/groute.tcl`` of 87866ad) on the
tree of trial a in cts-3: release-1's placement and grid, chains ordered by
the tree, no hold margin at the tree. The stage repairs setup, then hold
with an 8 ps margin at TT and FF with the HB delay cells freed, and goes on
to detailed routing only with hold above -5 ps::

    [INFO GRT-0018] Total wirelength: 987590 um
    route: global route overflow in 0 gcells
    route: global route: FF hold worst slack -15.0 ps, total negative slack -1318.9 ps
    route: setup repaired: SS setup worst slack -1.2 ps, total negative slack -2.1 ps
    route: setup repaired: FF hold worst slack -28.0 ps, total negative slack -4516.4 ps
    [INFO RSZ-0046] Found 1287 endpoints with hold violations.
        final |       0 |      73 |            0 |    +0.3% |   8.004 |   0.000 | u_table.g_bank[4].u_bank.buffer_entry[91]$_DFF_P_/SI
    route: 929 hold cells added at global route
    route: repaired: SS setup worst slack -1.2 ps, total negative slack -2.2 ps
    route: repaired: TT hold worst slack 12.8 ps, total negative slack 0.0 ps
    route: repaired: FF hold worst slack 4.0 ps, total negative slack 0.0 ps
    route: global route and repair 1889 s
    hold_buffers: total 2199 scan_link 182 functional_d 7 sram_input 5 chained 7 other 1998 delay_cells 2190

The setup repair costs hold (FF -15.0 to -28.0 ps), so hold is repaired
after it. The worst hold endpoint before the repair was a write-data pin
of bank 7 way 1, the way that trial a still clocked late. The hold repair
spent about 13 minutes on global-route parasitics, against the twenty
minutes without a finished pass in route-1, and met its margin
(+8.0 ps) before the incremental route and legalisation left FF at
+4.0 ps.

=========================  ==========  ==========
Figure                     groute-2    groute-3
=========================  ==========  ==========
wire length                956,933 um  987,590 um
overflow                   0           0
SS setup after repair      -4.8 ps     -1.2 ps
FF hold after repair       -27.7 ps    +4.0 ps
TT hold after repair       n/m         +12.8 ps
hold cells in the db       10,301+     2,199
stage time                 1,031 s     1,889 s
=========================  ==========  ==========

The chain order costs 30,657 um of wire (3%). The trial was not routed in
detail; the closing run routes the same flow on the new netlist and grid.
