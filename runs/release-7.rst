release-7: the second closing make signoff of release 1.2
========================================================

``make signoff`` in a fresh clone of commit 23b42c1 (RTL a841575) under
``/work``, with an empty ``build/`` and an empty ``signoff/pending`` as
committed, from 05:22 UTC (``SIGNOFF_JOBS=14``). No script was changed
while it ran. Against release-6 it repairs hold at global route with 40 ps
more margin at the four ways of banks 6 and 7 and ends the ECO's DRT-1231
retry with the pin read from the log (plan, Hold cells by what they
protect).

Verdict (``build/signoff/full.out``)::

    SIGNOFF FAIL dcr_engine (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  routing      6 of 7 items passed, 1158 s
            fail rules/Metal_Spacing/M5: 1 in .../routing/violations.txt: macro_clock_7 and net12591 at 78.708 94.471 um

Every other check passed, slack included, so release 1.2 is not signed
off and ``--release`` was not run. The own checks (floorplan, scan shift,
four-state, SLVT share, GDS layers) all passed on the final database.

Stage figures (the flow's own lines, identical in run ``gr-7`` but for run
times)::

    place: 63683 cells, 9467 um2, taps 99 um2, macros 23595 um2, utilization 52.7%
    cts: clk     SS insertion 405.0 ps (388.4 to 421.0), skew 32.6 ps over 11724 registers
    cts: clk     TT insertion 310.7 ps (301.6 to 320.9), skew 19.3 ps over 11724 registers
    cts: clk     FF insertion 258.0 ps (248.0 to 266.0), skew 18.0 ps over 11724 registers
    hold_buffers: flop_d 173 flop_si 18 sram_input 0 output_port 0 other 0 mixed 3 unexpected 0 total 194 delay_cells 194 eco_cells 0
    route: hold repair margin 40.0 ps more at 4 clock pins of class sram_east
    route: 1018 hold cells added at global route
    route: repaired: SS setup worst slack -8.9 ps, total negative slack -11.4 ps
    route: repaired: FF hold worst slack 8.0 ps, total negative slack 0.0 ps
    hold_buffers: flop_d 288 flop_si 136 sram_input 777 output_port 0 other 0 mixed 11 unexpected 0 total 1212 delay_cells 1209 eco_cells 0
    route: 0 DRC violations after detailed route
    eco: routed: SS setup worst slack 9.1 ps, total negative slack 0.0 ps
    eco: routed: FF hold worst slack -2.4 ps, total negative slack -2.4 ps
    eco: 0 pins over their slew limit
    eco: round 1, 2 delay cells at 2 hold endpoints (port 2), 0 with too little setup
    eco: round 1, 242 nets to route again
    eco: round 1, detailed route attempt 1 stopped: DRT-1231
    eco: round 1, wires of u_table.g_bank\[6\].u_bank.buffer_entry\[204\]$_DFF_P_ routed again
    eco: round 1, 895 DRC violations after the ECO route
    eco: after the ECO: SS setup worst slack 9.1 ps, ... FF hold worst slack 5.8 ps

The margin at the east ways worked: extraction left hold short only at two
port endpoints (-3.0 / -2.9 / -2.4 ps at SS / TT / FF) against 415 way
pins in release-6, and no pin over the slew limit. Sign-off's slack:
setup +12.7 / +167.6 / +246.4 ps and hold +10.2 / +7.1 / +5.8 ps at SS /
TT / FF in ``func``; shift setup +2.10 ns, hold as ``func``. Worst paths
in ``release-7-paths.txt`` (``scripts/worst_paths``).

The routing failure. The ECO's second router attempt started with 2,494
router markers and ended its 64 iterations at 895, against 0 after the
main detailed route: 496 on M1 and 389 on M2, nearly all between clock
nets (the tree's pads, gated leaf nets, the ``clk_ctl`` balance buffers)
and the rails or the pads' own cells. Sign-off holds nets with a
non-default rule to the LEF's spacing and counts none of those, but one
marker that it does count came with them: net12591 (the buffered chip
enable of way 1 of bank 1) runs on M5 beside the SRAM clock net
``macro_clock_7`` at x 78.7 um. Why the ECO session's router sees the
clock nets in violation where the main route saw none was not traced; the
ECO stage does not stop on router markers, so the database went on to
sign-off. Not yet done: the ECO failing on markers that the main route
did not have, and the cause in the router's view of the clock nets.

Final database against the tree stage and release-5 (``scripts/clock_report``,
extracted, min / mean / max of the derated midpoint arrivals, ps):

=========================  ==============  ===============  ===============
Figure                     SS              TT               FF
=========================  ==============  ===============  ===============
``clk`` registers          347.2/373.0/    272.2/286.2/     227.2/237.6/
                           395.7           300.7            251.0
spread (plan: 35/25/20)    48.5            28.5             23.8
ways                       311.8/334.2/    241.8/262.1/     203.0/222.3/
                           353.4           279.9            239.4
register files             377.0/381.1/    288.1/291.5/     239.0/242.1/
                           385.9           294.6            243.9
``clk_ctl`` registers      419.8/426.3/    310.5/314.4/     246.3/249.4/
                           429.5           316.8            251.6
crossings clk->clk_ctl     290.9 / 10.2    351.7 / 7.1      383.9 / 10.6
setup / hold
crossings clk_ctl->clk     96.2 / 98.2     358.5 / 50.9     425.6 / 22.9
setup / hold
=========================  ==============  ===============  ===============

The spread of ``clk`` on the final database misses the plan's skew target
at every corner (48.5 / 28.5 / 23.8 ps), where the tree stage met it
(32.6 / 19.3 / 18.0 on placement estimates); release-5's tree stage read
82.0 / 57.1 / 49.3. The spread here is the min-to-max range of the
derated arrivals, measured differently from the tree stage's line; the
cause of the growth was not traced. Insertion at SS is 373.0 ps mean
against release 1.1's 448.7.

Hold cells by what they protect (``scripts/hold_buffers.tcl``): 194 after
the tree, 1,212 after global route and 1,214 on the final database
(flop D 288, SI 138, SRAM inputs 777, mixed 11), against release 1.1's
1,923 / 3,333 / 3,334. The flop D and SI target (at most 177) is missed
with 426; the SRAM inputs (777) stay under release 1.1's 2,787 but above
the plan's derivation at 23 ps (361 pins), since the east ways now take
48 ps; the derivation was not redone for that margin.

Power at TT on the workload (sign-off ``power``): 144.6 mW, over release
1.1's 143.7 mW, so that target is missed too; the split into clock,
registers, logic and macros was not taken for this run.

Repeat. Run ``gr-7``, a second clone of 23b42c1 built with ``make finish``
in its own folder at the same pinned thread counts, gave the same stage
lines from synthesis to the end of the ECO but for run times, and
``scripts/repeat_check`` found the stage databases equal::

    repeat_check: 4_place equal, 215676 lines
    repeat_check: 5_scan equal, 215719 lines
    repeat_check: 6_cts equal, 222765 lines
    repeat_check: 7_groute equal, 225282 lines
    repeat_check: all stages equal

The picture of the final clock tree is ``clock-tree-final.png``
(``scripts/clock_picture.tcl``). No routed picture of this run was kept;
``routed.png`` is still release-5's. ``runs/signoff.csv`` stays release
1.1's record, since this run is not a release.
