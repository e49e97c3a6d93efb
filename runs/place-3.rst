place-3: placed timing met at 1.111 ns
=======================================

RTL at a841575 (``delta_valid`` ungated, ``PARK_ENTRIES`` 8). Placement met
timing at the slow corner with ideal clocks, so this is the trial netlist's
result.

::

    floorplan: 58618 cells, 8145 um2 (11821 flops, +862 um2 as scan flops), 3420 taps 100 um2, macros 23595 um2
    floorplan: die 361.260 x 180.630 um, core 356.940 x 176.310 um, macro row 339.80 um, utilization 52.0%
    place: 64983 cells, 9672 um2, taps 99 um2, macros 23595 um2, utilization 53.0%
    place: flavours RVT 44564, LVT 8613, SLVT 11806 (18.2% SLVT)
    place: worst slack 1.6 ps
    place: total negative slack 0.0 ps

==============================  ==========  ==========
Figure                          place-2     place-3
==============================  ==========  ==========
WNS                             -63.7 ps    +1.6 ps
TNS                             -100.6 ps   0.0 ps
failing endpoints               2           0
SLVT share                      17.3%       18.2%
utilization after placement     52.9%       53.0%
==============================  ==========  ==========

The worst paths now are ``rst_n`` to ``report_ready`` (+1.6 ps), the exposure
loop (+3.8 ps), the stream valid inputs to the skid load enables (+10 ps) and
the multiplier's first stage (+11.2 ps). Every margin is small, and the clock
tree, real wires and hold repair are still to come. ``rst_n`` to
``report_ready`` in particular crosses about 240 um in the 228 ps that the
budgets leave.

Not measured here: hold, clock skew, congestion and DRC, which need the
clock tree and routing.

.. image:: placed.png
