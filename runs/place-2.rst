place-2: eight parking entries and a faster adder
=================================================

RTL at 54cb96a with ``PARK_ENTRIES`` 8, the Kogge-Stone and Booth mapping,
and a setup repair after global placement. The exposure loop closed, and
only two endpoints failed, both reset-gated outputs on the south edge.

==============================  ==========  ==========
Figure                          place-1     place-2
==============================  ==========  ==========
cells                           60,095      64,216
scan flops                      12,885      11,821
WNS                             -139.8 ps   -63.7 ps
TNS                             -5,885.5    -100.6 ps
SLVT share                      8.3%        17.3%
exposure loop (worst)           -95.5 ps    +24.9 ps
==============================  ==========  ==========

::

    rst_n -> delta_valid     1 gate (NOR2), about 355 um   -63.7 ps
    rst_n -> report_ready    1 gate (AND3), about 240 um   -36.9 ps
    rst_n -> order_ready     about 115 um                   +7.6 ps

The budget from ``rst_n`` (350 ps) to an output (500 ps) leaves 228 ps, and
the path to ``delta_valid`` took 292 ps of buffers and wire. The pin sides
and the router's pin order are fixed, so placement cannot shorten it.

Fix: ``delta_valid`` is no longer gated by ``rst_n``. A word offered in the
cycle in which ``rst_n`` falls was complete before the reset, so the risk
gate may take it, and the FIFO is empty from the next edge. The ready
outputs keep their gates, since they accept transfers. The interface
specification, the plan and the bench check were changed with it
(a841575).
