floorplan-narrow: the sizing check on a bad input
=================================================

The floorplan sizes a 2:1 outline at 52% from the scan-mapped cell area, the
taps and the macros, and must refuse an outline narrower than the macro row
(design review, finding 7). It was run on a netlist that has the block's
ports and its 20 macros and nothing else, written by
a script since removed. CI repeated this run at every landing until the
outline was fixed at the RTL freeze. Since then the floorplan must refuse
a netlist with every standard cell twice (``tests/cases/doubled_logic_netlist.py``),
which needs 66.3% of the fixed core against the 60% allowed.

::

    floorplan: 21 cells, 0 um2 (0 flops, +0 um2 as scan flops), 2196 taps 64 um2, macros 23595 um2
    floorplan: die 308.394 x 154.170 um, core 304.074 x 149.850 um, macro row 339.80 um, utilization 51.9%
    floorplan: FAIL core width 304.07 um is less than the macro row 339.80 um and its clearances 0.00 um

The script stopped with exit status 1, as it must. On the real netlist the
core is 356.94 um wide, 17.1 um more than the row.
