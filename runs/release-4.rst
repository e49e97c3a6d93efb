release-4: delay cells where hold misses, with a router retry
=============================================================

The fourth attempt at hold, on commit 448deb7. Against release-3, the
routed ECO places a delay cell only where hold misses on the flow's own
extraction (margin 0), and a detailed route that stops at DRT-1231 runs
again without the wires of the instance it names. As in release-3, the
clone's ``build/`` was seeded with release-2's stages up to detailed
routing, unchanged by content, and make ran from the ECO stage on. It is
not a clean run::

    eco: 122 delay cells at 122 hold endpoints
    eco: 258 nets to route again
    [INFO DRT-0199]   Number of violations = 894.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 DRC violations after the ECO route
    eco: after the ECO: SS hold worst slack 3.1 ps, total negative slack 0.0 ps
    eco: after the ECO: TT hold worst slack 5.6 ps, total negative slack 0.0 ps
    eco: after the ECO: FF hold worst slack -5.0 ps, total negative slack -179.9 ps
    eco: 1659 s

The route needed no retry. Sign-off's ``slack`` check alone on the final
database (``signoff run --only slack``, 08:45 UTC)::

    FAIL  slack        34 of 36 items passed, 433 s
            fail hold/func/FF: -0.001196 ns (at least 0), u_table.g_bank[3].u_bank.buffer_entry[48]$_DFF_P_/QN to u_table.g_bank[3].u_bank.u_way1.u_ram/wd_in[48]; 7 of 26226 endpoints miss, by 0.003459 ns in all
            fail hold/shift/FF: the same paths

=========================  ==========  ==========
Hold (sign-off)            release-2   release-4
=========================  ==========  ==========
SS                         -16.0 ps    +3.1 ps
TT                         -6.8 ps     +6.8 ps
FF                         -7.9 ps     -1.2 ps
endpoints missing at FF    13          7
setup at SS                +2.7 ps     +2.7 ps
=========================  ==========  ==========

The seven misses left are write-data pins of SRAM ways, which the kit's
views give 50 ps of hold, by 1.2 ps at most. Their delay cells stand beside
the net's driver, and the flow's own FF figure (-5.0 ps) shows that one
``HB4`` cell was not enough for the worst of them. The worst paths of the
slack check are in ``release-4-paths.txt``.

The run's whole ``make signoff`` (with ``signoff/pending`` empty, as
committed at 448deb7) ended at 09:16 UTC::

    SIGNOFF FAIL dcr_engine (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own floorplan: passed (check: 11 passed, 0 failed)
    own scan_shift: passed (19 passed, 0 failed)
    own four_state: passed (11 passed, 0 failed)
    own slvt_share: passed (1 passed, 0 failed)
    own gds_layers: passed (7 passed, 0 failed)

DRC (258 rules), LVS, ``ir``, ``rtl``, ``equiv`` and ``gatesim`` pass on
the database with the delay cells. Its ``runs/signoff.csv`` was not
committed, since release 1.0 stays with release-2.
