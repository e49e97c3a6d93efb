Release 1.3
===========

Release 1.3 of ``dcr_engine`` is built from commit ef61c99 in run
``release-10`` (``release-10.rst``), and it is not signed off. Sign-off's
verdict is SIGNOFF OPEN: every check passes but the static IR drop, which is
now fed only at the ends of the M7 straps, where the chip can join them,
and misses 3% with 25.6% on VDD and 24.1% on VSS. Three heavier grids
(run ``ir-3``) show that no grid on M1 to M7 meets the limit with such
feeds, so the row stays in ``signoff/pending`` with the block's need from
the chip (integration notes, Supply pins and IR drop).

Against 1.2 the RTL (5eaaf3c) mends three faults of the parking buffer,
each with a directed case that fails before and passes after the mend;
the M7 straps run to the die's edges; global route is judged by the
router's per-layer verdict; and the tree stage's scan stitch removes the
buffers it leaves dead. The skew, hold-cell and power targets set for 1.2
stay missed, each in ``signoff/pending`` with release-10's figure. The
release bars were not run, since ``ir`` is open.
