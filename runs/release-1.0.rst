Release 1.0
===========

Release 1.0 of ``dcr_engine`` is commit 437647f, whose ``make signoff``
from a clean clone is run ``release-2`` (``release-2.rst``). The block is
not signed off: sign-off's verdict was SIGNOFF FAIL, with hold as the only
failing check. Hold had three recorded attempts (release-1, release-2 and
release-3) and stands in ``signoff/pending`` with its best figure, so the
release goes ahead from the best routed database, release-2's, as the
closure work asks. ``signoff run --release`` was not run, since its bars
need a PASS.

Run
---

``make signoff`` in a fresh clone of 437647f, ``build/`` linked to an empty
folder, 05:05 to 07:52 UTC on 15 cores (8 threads a stage, 12 for detailed
routing). No script was changed while it ran, and ``signoff/pending`` was
committed empty before it started.

=============  ======================================================  =======
Stage          Figures                                                 Time
=============  ======================================================  =======
synthesis      61,670 cells, 11,821 flops                              about 4 min
floorplan      361.26 x 180.63 um, 51.9% with scan flops and taps      1 min
power grid     M5 2.7 um and M6 5.4 um over every SRAM, M6 and M7      1 min
               10.8 um, 33 M7 pins a rail
placement      63,683 cells, WNS +2.7 ps, 16.8% SLVT                   8 min
scan           16 chains of 738 to 739 flops                           1 min
clock trees    chains ordered again, 3 lockup latches; clk skew 82.0   11 min
               / 57.1 / 49.3 ps at SS / TT / FF; 1,923 hold cells
global route   0 overflow, 974,001 um; SS setup -0.1 ps, FF hold      29 min
               +7.3 ps; 2,575 hold cells
detailed       0 violations, 845,608 um                                44 min
route
ECO            24 cells to a faster flavour, 297 to a slower one       2 min
               (extracted: SS setup +2.7 ps, hold -12.6 ps at SS)
finish, views  GDS; LEF, Liberty SS/TT/FF, SPEF, netlist, SDCs;        15 min
               ``check_views`` 18 of 18
sign-off       SIGNOFF FAIL, 26 passed, slack failed                   about 50 min
=============  ======================================================  =======

Sign-off
--------

::

    SIGNOFF FAIL dcr_engine (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Passed: placement, size, design, structure, grid, crossings, equiv,
electrical, parasitics, corners, macros, bench, lvs, power (143.6 mW at
TT), coverage (99.7% and 99.6%), routing, exceptions, constrained, clocks
(37.3 ps slew, port registers within 37.0 ps of the mean), sdc, ir (1.28%
and 1.35%), gatesim (22 of 22), mutants (30 of 30, 19 of 20), drc (258
rules), rtl, goals (1,000 records a kcycle, latency 11, die 65,254 um2).
Failed: slack, on hold alone. Setup is met in both modes at every corner
(+2.7 ps at SS in ``func``); hold misses by 16.0 ps at SS and 6.8 ps at TT
on one port path, and by 7.9 ps at FF on 13 endpoints, in both modes. The
worst path of each mode, corner and check is in ``release-2-paths.txt``.
``runs/signoff.csv`` is this run's record.

Own checks on the final database (``build/signoff/summary.txt``)::

    own floorplan: passed (check: 11 passed, 0 failed)
    own scan_shift: passed (19 passed, 0 failed)
    own four_state: passed (11 passed, 0 failed)
    own slvt_share: passed (1 passed, 0 failed)
    own gds_layers: passed (7 passed, 0 failed)

What went unchecked
-------------------

- ``lock`` was not applicable in the clone, which lies outside the
  project's folder; ``signoff lock`` in the project's folder gives LOCK PASS
  for the same files.
- ``antenna``: the kit has no antenna rules. ``frozen``, ``rebuilt``,
  ``levels`` and ``faults`` have nothing listed. ``record`` wrote the run's
  figures and compared none.
- The SRAM views are typical-only, so every timing figure through an SRAM
  is an estimate, and the GDS holds the SRAMs as empty cells.
- The clean-clone CI of 437647f failed one step, the floorplan's old
  bad input, which the fixed outline can no longer refuse. 8c2eb1e
  replaced it and changes no input of the build (15 of 15 passed).
- The routed ECO of release-3 (e9120e4), which would have added delay cells
  for the hold misses, stopped at DRT-1231. That of release-4 (448deb7)
  routed clean, and its whole sign-off ended SIGNOFF FAIL with hold at
  -1.2 ps at FF on 7 SRAM write-data pins alone. Release-4 reused
  release-2's stages, so it is not a clean run, and the release keeps
  release-2's database and the ECO of 437647f.
