tree-A and tree-B: buffer flavour of the clk tree
=================================================

The tree stage of release 1.1 (run ``release-5``) on its own scan
database, with the tree builder's buffers in LVT (``tree-A``) and in SLVT
(``tree-B``) instead of RVT, and nothing else changed. Figures are
``scripts/clock_groups.tcl`` on each database before any balancing
(placement estimates, clock wires on M5, every ``clk`` register)::

    RVT (release-5)  clock_groups: SS mean 448.7 ps, 411.4 to 493.4, skew 82.0 ps
    LVT (tree-A)     clock_groups: SS mean 388.0 ps, 352.8 to 418.4, skew 65.7 ps
                     clock_groups: TT mean 298.8 ps, 272.8 to 319.5, skew 46.7 ps
                     clock_groups: FF mean 249.2 ps, 227.9 to 266.5, skew 38.6 ps
    SLVT (tree-B)    clock_groups: SS mean 355.9 ps, 331.2 to 395.6, skew 64.5 ps
                     clock_groups: TT mean 281.0 ps, 261.7 to 307.9, skew 46.2 ps
                     clock_groups: FF mean 241.8 ps, 224.1 to 262.2, skew 38.1 ps

LVT takes 61 ps off the mean insertion at SS and 16 ps off the skew. SLVT
takes another 32 ps off the insertion but nothing off the skew, for about
1,800 more SLVT cells, so the tree is built in LVT. Neither flavour mends
the group offsets (plan, Causes of skew); that is the balance's work.
