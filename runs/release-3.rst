release-3: delay cells on the routed database
=============================================

The third attempt at hold. ``make signoff`` in a fresh clone of commit
e9120e4, whose only change to the flow against release-2 is the routed
ECO (``flow/eco.tcl``): the hold that the flavour swaps leave gets an
``HB4xp67`` delay cell in front of each endpoint short of 5 ps at any
corner, the changed nets and the nets of every cell within 2 um of a new
cell lose their wires, and the router routes them again. To fit the time
left, the clone's ``build/`` was seeded with release-2's stages up to
detailed routing. Their inputs were unchanged by content, so make ran
again from the ECO stage only. This is not a clean run, and it did not
finish::

    stamp: build/flow/eco.md5 changed
    eco: hold round 3, 0 cells to a slower flavour, hold -12.6 ps
    eco: 430 delay cells at 430 hold endpoints
    eco: 2341 nets to route again
    [INFO DRT-0199]   Number of violations = 5549.
    [INFO DRT-0199]   Number of violations = 679.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_output.g_word\[14\].data\[51\]$_DFF_P_/D does not have access point
    build: FAILED, nothing else was run

The router was converging (5,549 to 679 markers in one iteration) when it
stopped on the D pin of an existing flop, as the release-1 trial did on
pins beside its new buffers. The endpoints came from the flow's own extraction
with three corners in one session, which gave 122 misses at FF where
sign-off, one corner a session, gives 13, so the ECO placed far more cells
than sign-off needs. Not tried for want of time: a retry that clears the
wires of the instance that DRT-1231 names, and endpoints taken from
sign-off's own reports, one corner a session.
