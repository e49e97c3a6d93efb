ir-3: static IR drop fed at the strap ends, and three grids
===========================================================

Up to release 1.2, sign-off's ``ir`` check fed each rail over its block
pins, so every point of every M7 strap was held at the supply, and the
2.18% of release-8 left out the current's path along the straps. The
stack has nothing above M7, so the chip can join a strap only where it
meets the die's edge. From release 1.3 the straps run to the north and
south edges (``flow/pdn.tcl``), and ``signoff/dcr_engine.toml`` feeds each
rail at 66 points, the two ends of each of its 33 straps.

Each figure below is sign-off's ``power`` and ``ir`` checks alone
(``signoff run ... --only power,ir``), on release-9's final database with
the workload's power at TT (144.6 mW). The release grid was judged as
built. For the other grids, ``flow/pdn.tcl`` with ``PDN_RIPUP=1`` drew the
changed grid over the routed database from a scratch copy of the script
with one or two ``add_pdn_stripe`` lines changed, and the sources were
taken from the new straps' ends. Those grids overlap the signal wires,
which the analysis does not see, so they judge the grid alone and say
nothing of routing. In grids B and C pdngen left out 24 of the M6 to M7
vias each, where a new strap's edge met a macro grid's M6 strap
(PDN-0110).

================================================  ==============  ==============
Grid and feed                                     ``VDD``         ``VSS``
================================================  ==============  ==============
release grid, M7 pins held along their length     1.95%, 13.7 mV  2.26%, 15.8 mV
release grid, both strap ends (A)                 25.6%, 179 mV   24.1%, 169 mV
release grid, north ends only                     39.5%, 277 mV   36.9%, 258 mV
B: M7 0.544 um at 5.4 um, both ends               9.3%, 65 mV     8.9%, 62 mV
C: M7 0.544 um at 1.28 um, M5 0.984 um at 5.4 um  3.04%, 21.3 mV  2.93%, 20.5 mV
================================================  ==============  ==============

The first row is the method used up to release 1.2, which gives the drop
below M7 alone. Pitches are those of a VDD and VSS pair.

The release grid has M7 straps of 0.288 um at a 10.8 um pair pitch, M6
likewise and M5 straps of 0.12 um. B widens the M7 straps to the widest
width that the kit's width table allows and doubles their number, which
takes 20% of M7. C gives M7 almost wholly to the grid, 85% of its area and
no room for the signals that global route puts there (3.4% of M7's
capacity in release-9), and a third of M5, which carries the ways' address
and data over the macro row.

The worst node is at the register files in every case
(``u_exposure.u_filled_buy.u_ram`` at (231.8, 67.0) for VDD), the
densest current in the block, 67 um from the south edge. With a uniform
load the drop along a strap fed at both ends grows with the square of the
length between feeds, and grid A's along-strap share, its figure less the
drop below M7, is about 165 mV over 180.6 um. Keeping that share within
the 5 to 7 mV that the drop below M7 leaves of 21 mV needs feeds no more
than about 30 to 38 um apart along each strap, so about 30 um with a
share left for the chip.

Result: with feeds at the strap ends only, no grid that the block can draw
on M1 to M7 keeps the drop within 3%. Grid C, which leaves no M7 for
signals, comes to 3.04% for the block alone, with nothing of the 3% left
for the chip grid's own drop to the strap ends. The target stays open in
``signoff/pending`` with grid A's figure, the release keeps the release
grid, and the integration notes state what the block needs from the chip.
