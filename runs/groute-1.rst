groute-1: global route of the scan-stitched design
===================================================

Global route on M2 to M7 of ``6_cts.odb`` (run ``cts-1``), judged before any
detailed routing (design review, finding 8: the channel mouths).

::

    [INFO GRT-0018] Total wirelength: 883343 um
    [INFO GRT-0014] Routed nets: 82673
    route: global route overflow in 0 gcells
    route: global route: SS setup worst slack -62.9 ps, total negative slack -8009.8 ps
    route: global route: SS hold worst slack 16.1 ps, total negative slack 0.0 ps
    route: global route: FF setup worst slack 85.9 ps, total negative slack 0.0 ps
    route: global route: FF hold worst slack -36.3 ps, total negative slack -4464.5 ps

No gcell overflowed, so the mouths carry the read data and the request nets
turn in over the pairs as planned. The routes use about 17% of the routing
resources. With global-route parasitics the slow corner lost 64 ps against
the tree stage, and fast-corner hold reopened at the SRAM inputs (the worst
endpoint is a way's write data pin). The stage repairs on these parasitics
before detailed routing; its result is in the route record once the run ends.
