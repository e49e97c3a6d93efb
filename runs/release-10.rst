release-10: closing run of release 1.3
======================================

``make signoff`` (``SIGNOFF_JOBS=14``) in the clone of run ``release-9``
under ``/work`` after it moved to ef61c99, from 09:15 UTC. The stages up to
scan kept their stamps from ba991ad, whose inputs to them are the same,
and the tree stage onward ran again with the scan stitch that removes
buffers left without load or driver (8 of them). The lock folder lay
beside the clone, so ``lock`` was compared.

=============  ======================================================  =======
Stage          Figures                                                 Time
=============  ======================================================  =======
clock trees    clk skew 30.9 / 22.1 / 23.7 ps at SS / TT / FF,         8 min
               insertion 396.6 ps at SS; 5 lockup latches
global route   0 overflow on every layer, 1 gcell listed; SS setup     16 min
               -8.4 ps and FF hold +8.0 ps after repair
detailed       0 violations                                            18 min
route
ECO            1 delay cell at 1 scan endpoint, one routed round       9 min
finish, views  ``check_views`` 18 of 18                                4 min
sign-off       SIGNOFF OPEN, 27 passed, ``ir`` open                    20 min
=============  ======================================================  =======

Verdict (``build/signoff/full.out``)::

    SIGNOFF OPEN dcr_engine (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 25.611 % (at most 3), 179 mV at u_exposure.u_filled_buy.u_ram (231.796, 66.96)
            fail drop/VSS: 24.119 % (at most 3), 169 mV at u_exposure.u_reserved_sell.u_ram (256.916, 66.576)

Own checks (``build/signoff/summary.txt``)::

    own floorplan: passed (check: 11 passed, 0 failed)
    own scan_shift: passed (19 passed, 0 failed)
    own four_state: passed (11 passed, 0 failed)
    own slvt_share: passed (1 passed, 0 failed)
    own gds_layers: passed (7 passed, 0 failed)
    signoff.sh: 0 unlisted failures

=====================================  ===============  ===============
Figure                                 release-8 (1.2)  release-10 (1.3)
=====================================  ===============  ===============
setup SS / TT / FF (ps)                +9.1 / +56.4 /   +18.6 / +74.7 /
                                       +84.1            +99.1
hold SS / TT / FF (ps)                 +10.3 / +7.1 /   +24.0 / +8.8 /
                                       +4.5             +3.2
clk skew, final (SS / TT / FF, ps)     48.5 / 28.9 /    44.6 / 34.3 /
                                       24.0             29.6
hold cells flop D+SI / SRAM / total    426 / 777 /      452 / 784 /
                                       1,214            1,245
power at TT (mW)                       144.6            144.6
IR drop VDD / VSS                      2.18% / 1.64%    25.6% / 24.1%
                                       (pins held)      (strap ends)
SLVT share                             16.2%            17.2%
final netlist instances                68,805           69,096
=====================================  ===============  ===============

Every check but ``ir`` passed, ``rtl`` and ``equiv`` included, and the bench
with its new parking-buffer cases passed on the RTL and both netlists
(``gatesim`` 24 of 24). The worst paths are in ``release-10-paths.txt`` and
the figures in ``runs/signoff.csv``. The release bars (``signoff run
--release``) were not run: with ``ir`` open they cannot pass. No second
build was made to check that the stages repeat.
