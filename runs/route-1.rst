route-1: routing attempts on the tree stage's database
======================================================

Three attempts to route ``6_cts.odb`` (run ``cts-1``) to a final database.

The first ran global route (no overflow, run ``groute-1``) and then hold
repair on global-route parasitics. The resizer worked for 24 minutes on
1,584 SRAM data inputs, FF hold -36.3 ps, without finishing a pass, and the
run was stopped. Hold repair now stays at the tree stage, where it met
(+2.2 ps at FF).

The second ran global route and setup repair in 1,205 s and then stopped at
the detailed router's first command:

::

    route: repaired: SS setup worst slack -1.3 ps, total negative slack -1.6 ps
    route: repaired: FF hold worst slack -33.2 ps, total negative slack -3156.2 ps
    route: global route and repair 1205 s
    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

This OpenROAD takes the routing layers from ``set_routing_layers`` alone, so
the options were dropped (e3b7f0c), and the global-routed database is now kept
as a resume point.

The third attempt ended without a result during the detailed router's pin
access, when the process that ran it was stopped. The FF hold miss at the SRAM data inputs (-33.2 ps on global-route
parasitics) is expected to show again on extracted timing, and a hold fix on
the routed database, by ECO, is the next step.

A fourth attempt, on 14 threads, repeated global route and setup repair in
830 s with the same figures and reached detailed routing. Its first pass took
10 minutes 48 seconds and left the usual first-pass count of markers, most
of them on M2 and M3:

::

    [INFO DRT-0199]   Number of violations = 20186.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4 ...
    Short                0      2   1356     42    310     12    261
    eolKeepOut           0      0   5136      0    447      0    289
    Total wire length = 755398 um.

The run was stopped in the router's second pass, so there is still no routed
database, DRC count after repair, extracted timing or GDS of the design.

