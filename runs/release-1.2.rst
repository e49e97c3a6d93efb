Release 1.2
===========

Release 1.2 of ``dcr_engine`` is commit e5299b4, whose ``make signoff``
from a clean clone is run ``release-8`` (``release-8.rst``). Sign-off's
verdict on it is SIGNOFF PASS, and the release run under the release bars
passed all 29 checks. ``signoff/pending`` was committed empty before the
run started. The RTL is a841575, as in 1.0 and 1.1. Against 1.1 the clock
tree is rebuilt and balanced (plan, Tree plan), hold is repaired at global
route by the endpoint's class, and the routed ECO routes with the clock
nets' non-default rules taken off.

Run
---

``make route`` in a fresh clone of 3ce7f80 under ``/var/cache`` with
``build/`` linked to an empty folder, from 15:21 UTC, and ``make signoff``
in the same clone after it moved to e5299b4, from 16:53 UTC, on 15 cores
(8 threads a stage, 12 for detailed routing and the ECO, 14 sign-off
jobs). Only ``flow/eco.tcl`` among the stage inputs differs between the
two commits, so the stages before the ECO kept their stamps.

=============  ======================================================  =======
Stage          Figures                                                 Time
=============  ======================================================  =======
synthesis      61,670 cells, 11,821 flops                              2 min
floorplan      361.26 x 180.63 um, 51.7% before taps                   under 1 min
power grid     as 1.1                                                  2 min
placement      63,683 cells, WNS +1.9 ps, 16.8% SLVT                   3 min
scan           16 chains of 738 to 739 flops                           1 min
clock trees    latency balance; clk skew 32.6 / 19.3 / 18.0 ps at SS   12 min
               / TT / FF, insertion 405.0 ps at SS; 194 hold cells
global route   0 overflow, 981,336 um; hold repaired with 8 ps, 15 ps  19 min
               more at SRAM inputs (40 at the ways of banks 6 and 7),
               10 ps more on port paths; SS setup -8.9 ps, FF hold
               +8.0 ps; 1,212 hold cells
detailed       0 violations                                            20 min
route
ECO            2 delay cells at 2 port endpoints, one routed round,    10 min
               0 router markers (hold +10.3 / +7.1 / +5.8 ps at SS /
               TT / FF)
finish, views  GDS; LEF, Liberty SS/TT/FF, SPEF, netlist, SDCs;        6 min
               ``check_views`` passes (18 of 18)
sign-off       SIGNOFF PASS, 27 passed                                 17 min
=============  ======================================================  =======

Sign-off
--------

::

    SIGNOFF PASS dcr_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +9.1 ps at SS (outputs included), +56.4 ps at TT, +84.1 ps at FF;
hold +10.3 ps at SS, +7.1 ps at TT and +4.5 ps at FF, in both modes. Shift
setup +1.95 ns at SS. IR drop 2.18% (``VDD``) and 1.64% (``VSS``); 144.6 mW
at TT on the workload; clock-pin slew 32.5 ps at TT; port registers within
22.4 ps of the mean clock arrival. The worst paths are in
``release-8-paths.txt`` and the run's figures in ``runs/signoff.csv``.

The closing clone lay under ``/var/cache`` with no lock folder beside it,
so ``lock`` had nothing to compare there. The release run,
``signoff run signoff/dcr_engine.toml --release -j 14 --out build/signoff/release``,
ran from a clone of e5299b4 under ``/work`` whose ``build/`` is the same
folder and whose ``runs/signoff.csv`` is the one the closing run wrote,
17:34 to 17:47 UTC (``build/signoff/release.out``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dcr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks on the final database (``build/signoff/summary.txt``)::

    own floorplan: passed (check: 11 passed, 0 failed)
    own scan_shift: passed (19 passed, 0 failed)
    own four_state: passed (11 passed, 0 failed)
    own slvt_share: passed (1 passed, 0 failed)
    own gds_layers: passed (7 passed, 0 failed)
    signoff.sh: 0 unlisted failures

The SLVT share is 16.2% (11,180 of 68,805 instances of the final
database).

Targets of the release
----------------------

=======================================  ===================  =====================  ======
Target                                   Release 1.1          Release 1.2            Met
=======================================  ===================  =====================  ======
clk skew at the tree stage (35/25/20)    82.0 / 57.1 / 49.3   32.6 / 19.3 / 18.0     yes
clk skew on the final database           not measured         48.5 / 28.9 / 24.0     no
insertion at SS, at most 448.7 ps        448.7                405.0 tree, 372.8      yes
                                                              final
hold cells at flop D and SI, at most     531                  426                    no
177
hold cells at SRAM inputs, at most       2,787                777 (184 pins short    at most
2,787 and as derived                                          at zero delay)         2,787:
                                                                                     yes; as
                                                                                     derived:
                                                                                     no
setup and hold, both modes, 3 corners    met                  met                    yes
SLVT at most 28%                         15.6%                16.2%                  yes
total power at TT, at most 143.7 mW      143.7                144.6                  no
DEF of a rebuild equal, placement to     mirrored cell at     equal from placement   yes
global route                             the tree stage       to the final database
                                                              (run gr-8)
=======================================  ===================  =====================  ======

The figures and their causes are in ``release-8.rst``. The skew target is
met where the balance aims (the tree stage) and missed on extracted
parasitics, where whole gated groups move by -9 to +12 ps against the
mean. The flop hold cells are mostly on paths from input ports (plan,
Hold cells by what they protect); trials ``tree-I`` and ``tree-J`` after
the release showed that leading those registers enough to spare their
cells breaks the skew target in this tree (``tree-I.rst``). Power is
0.96 mW over 1.1's. Release 1.1 recorded no split by group, so it was
built again from its commit (run ``rebuild-1.1``, the same stage lines,
143.66 mW): the clock network rose from 6.86 to 7.80 mW, 0.56 of it in
the balance's 606 pads and 0.29 in the LVT tree buffers, while registers,
logic and macros moved by 0.03 mW or less (``rebuild-1.1.rst``).

What went unchecked
-------------------

- ``antenna``: the kit has no antenna rules. ``frozen``, ``rebuilt``,
  ``levels`` and ``faults`` have nothing listed. The closing run's
  ``record`` wrote the figures and compared none, and the release run
  compared them (19 of 19).
- The SRAM views are typical-only, so every timing figure through an SRAM
  is an estimate, and the GDS holds the SRAMs as empty cells.
- The skew, flop hold-cell and power targets of the release are missed,
  as above.

A second build from a clean clone (run ``gr-8``) repeated every stage line
and every stage database of release-8, from placement to the final
database (``release-8.rst``).
