Release 1.4
===========

Release 1.4 of ``dcr_engine`` is built from commit 131dae3 in run
``release-11`` (``release-11.rst``), and it is not signed off. Sign-off's
verdict is SIGNOFF OPEN: every check passes but the static IR drop, fed
only at the ends of the M7 straps, which misses 3% with 25.6% on VDD and
24.1% on VSS as in release 1.3. The row stays in ``signoff/pending`` with
the block's need from the chip (integration notes, Supply pins and IR drop).

Against 1.3 the RTL (5a953ca) mends a fourth fault of the parking buffer.
An expired replay is now held while a record of its key is between issue
and U0, so a lower report of the key issued a few cycles before it is
replayed first. The directed case in ``+test=overflow_expiry`` fails on
48e08f1 and passes on the mend, at 8 and at 32 entries (*Verification*,
Parking-buffer faults). The flow gains a stage after the routed ECO that
routes again the nets around the router markers that the ECO leaves, and
moves cells within 5 ps of setup at SS to a faster flavour. The skew,
hold-cell and power targets stay missed, each in ``signoff/pending`` with
release-11's figure. The release bars were not run, since ``ir`` is open.

=====================================  ===============  ===============
Figure                                 release-10 (1.3) release-11 (1.4)
=====================================  ===============  ===============
setup SS / TT / FF (ps)                +18.6 / +74.7 /  +9.8 / +64.7 /
                                       +99.1            +94.0
hold SS / TT / FF (ps)                 +24.0 / +8.8 /   +15.5 / +7.0 /
                                       +3.2             +5.1
clk skew, final (SS / TT / FF, ps)     44.6 / 34.3 /    52.9 / 37.8 /
                                       29.6             31.7
hold cells flop D+SI / SRAM / total    452 / 784 /      486 / 458 /
                                       1,245            986
power at TT (mW)                       144.6            144.8
IR drop VDD / VSS (strap ends)         25.6% / 24.1%    25.6% / 24.1%
SLVT share                             17.2%            16.5%
final netlist instances                69,096           70,523
=====================================  ===============  ===============

Every check but ``ir`` passed, ``rtl`` and ``equiv`` included, and the bench
at 131dae3, with the new case, passed on the RTL and both netlists
(``gatesim`` 24 of 24). The worst paths are in ``release-11-paths.txt`` and
the figures in ``runs/signoff.csv``. The release bars (``signoff run
--release``) were not run: with ``ir`` open they cannot pass. No second
build was made to check that the stages repeat, the new marker stage
included.
