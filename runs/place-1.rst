place-1: first placement of the full design
===========================================

The whole RTL (``PARK_ENTRIES`` 16) through synthesis, floorplan, grid and
timing-driven placement at 1.111 ns. The design placed with 60,095 cells and
12,885 scan flops on a 361 x 181 um die at 52.7%, and missed by 140 ps.

::

    place: 60095 cells, 9489 um2, taps 99 um2, macros 23595 um2, utilization 52.7%
    place: flavours RVT 48204, LVT 6917, SLVT 4974 (8.3% SLVT)
    place: worst slack -139.8 ps
    place: total negative slack -5885.5 ps

Two groups of paths failed. ``rst_n`` to ``delta_valid`` crossed the die
from the south-west corner to the east end of the south edge through six
buffers and one AND gate (-139.8 ps). The exposure loop, register-file read
data through the forward select and the 64-bit add into the register file's
write data, missed by up to 95.5 ps, and its report showed a chain of MAJ
gates: the adder had been mapped as a ripple.

::

    u_exposure.u_reserved_sell.u_ram/rdata_out[16]   239.8
    ... 6 x MAJx2 ... OA21 ... MAJx2 ... XOR2x2      1121.0
    u_exposure.u_reserved_sell.u_ram/wdata_in[58]    1123.5   slack -95.5

Fixes for the next run: synthesis maps adders with Kogge-Stone carries and
multipliers with Booth encoding, and ABC takes the platform's delay script.
The parking buffer alone took about 10,300 cells, so ``PARK_ENTRIES`` went
to 8, which brings the block nearest its planned 48,000 cells.
