release-9: first closing run of release 1.3
===========================================

``make finish views`` in a fresh clone of ba991ad under ``/work``, with
``build/`` linked to an empty folder under ``/var/cache``, from 07:17 UTC
on 15 cores (8 threads a stage, 12 for detailed routing and the ECO). The
RTL is 5eaaf3c, with the parking buffer's three mends, and the M7 straps
run to the die's north and south edges. The run stopped once at global
route, went on from there at 70db043, and its sign-off at 622d348 failed
on an undriven input, mended in ef61c99 for run ``release-10``. Its final
database carried the IR trials of run ``ir-3``.

Global route
------------

The stage stopped on the project's own gate, which counted the gcells in
the router's congestion report::

    route: global route overflow in 2 gcells
    violation type: Horizontal congestion
        comment: capacity:21 usage:22 overflow:1
        bbox = (269.0400, 84.9300) - (269.6100, 85.5000) on Layer -

The router's own final table in the same log gave no overflow on any
layer::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              743570        247469           33.28%             0 /  0 /  0
    M4             1118258        343801           30.74%             0 /  0 /  0
    M6             1282806        106546            8.31%             0 /  0 /  0
    Total          7275891       1513764           20.81%             0 /  0 /  0

Both gcells lie just above the register files' top edge (83.6 um), in the
10.8 um strip below the way row, where every horizontal route between the
two halves of the logic band passes. The report lists a direction's
layers summed in the router's two-dimensional pass, and after layer
assignment each layer was within its capacity. A probe on the tree
stage's database ran the same global route without ``-allow_congestion``,
so that the router itself stops on overflow: it ended without an error and
with the same 1,003,208 um of wire, and an incremental route after it
also ended without one. From 70db043 the router's verdict stops the
stage, and the listed gcells are counted in the log. Trials ``tree-G``,
``tree-I`` and ``tree-J`` stopped at the same gate in the same strip, and
their router tables were not read.

Stages
------

=============  ======================================================  =======
Stage          Figures                                                 Time
=============  ======================================================  =======
synthesis      58,559 cells, 11,830 flops                              1 min
floorplan      361.26 x 180.63 um, 52.0% with scan flops and taps      under 1 min
power grid     M7 straps to the north and south edges                  1 min
placement      64,101 cells, WNS +1.4 ps, 18.1% SLVT                   3 min
scan           16 chains of 739 to 740 flops, 6 lockup latches         1 min
clock trees    clk skew 30.9 / 22.1 / 23.7 ps at SS / TT / FF,         10 min
               insertion 396.6 ps at SS; 188 hold cells
global route   0 overflow on every layer, 2 gcells listed; SS setup    14 min
               -14.8 ps and FF hold +8.1 ps after repair; 1,100 hold
               cells
detailed       0 violations                                            16 min
route
ECO            2 delay cells at 2 port endpoints, one routed round     8 min
finish, views  hold +24.0 / +9.9 / +3.3 ps, setup +7.8 ps at SS;       4 min
               ``check_views`` 18 of 18
=============  ======================================================  =======

Sign-off
--------

``make signoff`` at 622d348 (the stages kept their stamps), stopped at
09:15 UTC once the failure below was known, before ``rtl``, ``goals``,
``levels``, ``faults`` and ``record`` had run. Every other check
passed but two::

    FAIL  structure    6 of 7 items passed
            fail undriven: 3 undriven nets and pins not listed under [[allow]] what = "undriven": wire17083.A, wire17084.A, wire17085.A
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 25.613 % (at most 3), 179 mV at u_exposure.u_filled_buy.u_ram (231.796, 66.96)
            fail drop/VSS: 24.123 % (at most 3), 169 mV at u_exposure.u_reserved_sell.u_ram (256.916, 66.576)

Setup +7.8 ps at SS, hold +23.7 / +9.8 / +3.3 ps at SS / TT / FF, 144.6 mW
at TT, bench 16 of 16, gatesim 24 of 24, mutants 30 of 30 and 19 of 20,
coverage 99.75% of lines and 99.65% of branches, and routing, DRC and LVS
clean. ``ir`` is open in ``signoff/pending`` (run ``ir-3``).

The three buffers are repair buffers that placement had put after the
lockup latches of three scan links into the ``clk_ctl`` flops. At the tree
stage the chains are stitched again in the order of the built tree, which
disconnects every SI pin and removes the old lockup latches (6 before, 5
after). The buffers were left behind: three with no driver, and five more
with no load, eight in all on the tree stage's database. None drove a
live pin, so the function was unchanged, which ``equiv`` and ``gatesim``
confirm. From ef61c99 the stitch removes buffers left without load or
driver, a chain at a time, and signal nets only, so that the tree's dummy
loads stay.
