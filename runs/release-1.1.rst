Release 1.1
===========

Release 1.1 of ``dcr_engine`` is commit bb970a3, whose ``make signoff``
from a clean clone is run ``release-5`` (``release-5.rst``). Sign-off's
verdict on it is SIGNOFF PASS, with 28 checks passing and none failing or
pending: it is the first signed-off version. ``signoff/pending`` was
committed empty before the run started. The RTL is a841575, as in 1.0.

Run
---

``make signoff`` in a fresh clone of bb970a3 under ``/work``, ``build/``
linked to an empty folder, 15:01 to 17:59 UTC on 15 cores (8 threads
a stage, 12 for detailed routing and the ECO, 14 sign-off jobs). No script
was changed while it ran.

=============  ======================================================  =======
Stage          Figures                                                 Time
=============  ======================================================  =======
synthesis      61,670 cells, 11,821 flops                              2 min
floorplan      361.26 x 180.63 um, 51.9% with scan flops and taps      under 1 min
power grid     M5 2.7 um and M6 5.4 um over every SRAM, M6 and M7      2 min
               10.8 um, 33 M7 pins a rail
placement      63,683 cells, WNS +2.7 ps, 16.8% SLVT                   6 min
scan           16 chains of 738 to 739 flops                           1 min
clock trees    chains ordered again, 3 lockup latches; clk skew 82.0   11 min
               / 57.1 / 49.3 ps at SS / TT / FF; 1,923 hold cells
global route   0 overflow, 973,570 um; hold repaired with 8 ps, 15 ps   37 min
               more at SRAM inputs, 10 ps more on port paths; SS
               setup -26.6 ps, FF hold +8.0 ps; 3,333 hold cells
detailed       0 violations, 846,227 um                                40 min
route
ECO            88 cells to a faster flavour (SS setup -37.5 to +2.7    32 min
               ps), one delay cell at one scan link, one routed
               round (hold +8.1 / +6.7 / +3.3 ps at SS / TT / FF)
finish, views  GDS; LEF, Liberty SS/TT/FF, SPEF, netlist, SDCs;        about 10 min
               ``check_views`` passes
sign-off       SIGNOFF PASS, 28 passed                                 28 min
=============  ======================================================  =======

Sign-off
--------

::

    SIGNOFF PASS dcr_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +2.7 ps at SS (register paths; outputs +21.7 ps), +69.6 ps at TT,
+97.3 ps at FF; hold +8.1 ps at SS, +8.3 ps at TT and +3.3 ps at FF, in
both modes. IR drop 1.28% (VDD) and 1.36% (VSS); 143.7 mW at TT on the
workload; clock-pin slew 38.4 ps at TT; port registers within 35.6 ps of
the mean clock arrival. The worst paths are in ``release-5-paths.txt`` and
the run's figures in ``runs/signoff.csv``.

The release run, ``signoff run signoff/dcr_engine.toml --release -j 14``
in the same clone on the same build, 17:56 to 18:31 UTC (``build/signoff/release.out``)::

    PASS  record       19 of 19 items passed, 0 s
            pass listed: 0 figures are not in runs/signoff.csv (--record writes them)
            pass measured: 0 recorded figures were not measured
    SIGNOFF PASS dcr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars every check passed again, and ``record`` compared
the run's figures with the ``runs/signoff.csv`` that the closing run wrote.

Own checks on the final database (``build/signoff/summary.txt``)::

    own floorplan: passed (check: 11 passed, 0 failed)
    own scan_shift: passed (19 passed, 0 failed)
    own four_state: passed (11 passed, 0 failed)
    own slvt_share: passed (1 passed, 0 failed)
    own gds_layers: passed (7 passed, 0 failed)
    signoff.sh: 0 unlisted failures

The SLVT share is 15.6% (10,946 of 70,192 instances of the final
database), and ``scripts/check_views`` reads back 18 of 18 views.

What went unchecked
-------------------

- ``antenna``: the kit has no antenna rules. ``frozen``, ``rebuilt``,
  ``levels`` and ``faults`` have nothing listed. In the closing run
  ``record`` wrote the figures and compared none; the release run compared
  them (19 of 19).
- The SRAM views are typical-only, so every timing figure through an SRAM
  is an estimate, and the GDS holds the SRAMs as empty cells.
- The clock skew misses the plan's target (49.3 ps at FF against 20); hold
  is met by repair, not by the tree.
- A rebuild repeats this run only to within a mirrored cell at the tree
  stage (``release-5.rst``): from global route on its figures can differ
  by a few ps, and the ECO's rounds then mend what differs.
