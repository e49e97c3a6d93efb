release-11: closing run of release 1.4
======================================

The flow ran in a clone under ``/work`` from 5a953ca (``make finish``,
15:59 UTC onward), with the parking buffer's held expiry. Its routed ECO
left router markers, so a new stage was added after it (fa2f607), and the
same build folder went on from that stage. ``make signoff``
(``SIGNOFF_JOBS=14``) then ran at 131dae3, whose flow inputs are the same
as fa2f607's, so only the views were written again before sign-off. The
lock folder lay beside the clone, so ``lock`` was compared.

=============  ======================================================  =======
Stage          Figures                                                 Time
=============  ======================================================  =======
placement      65,647 cells, utilization 53.0%, SLVT 17.0%             12 min
               (synthesis, floorplan and grid included)
clock trees    clk skew 35.2 / 22.7 / 27.8 ps at SS / TT / FF,         21 min
               insertion 421.3 ps at SS; 5 lockup latches (scan
               stage included)
global route   0 overflow on every layer, 0 gcells listed; 679 hold    31 min
               cells; SS setup -36.1 ps and FF hold +7.4 ps after
               repair
detailed       0 violations                                            39 min
route
ECO            7 cells to a faster flavour (SS setup -18.3 to +1.1     61 min
               ps), 3 delay cells and 1 slew buffer in one routed
               round; 18 router markers left after two passes
markers        18 markers, 1,193 nets routed again, 0 markers left;    22 min
               14 cells to a faster flavour, SS setup +1.0 to +10.6
               ps on the flow's extraction
finish, views  ``check_views`` 18 of 18                                11 min
sign-off       SIGNOFF OPEN, ``ir`` open; own checks pass                51 min
=============  ======================================================  =======

Router markers after the ECO
----------------------------

The ECO's detailed route stopped once on DRT-1231, routed again, and left
18 markers (3 shorts, 7 corner-spacing, 3 metal-spacing, 3 end-of-line
and 2 cut-spacing markers, at y = 70 to 90 um). Its two passes destroyed
the wires of the 19 signal nets that the markers name and routed them
again, and each pass ended with the same 18 markers at the same places::

    eco: round 1, 18 router markers, 19 signal nets in them routed again (pass 1)
    eco: round 1, 18 router markers, 19 signal nets in them routed again (pass 2)
    eco: WARNING round 1 left 18 router markers, see 7_eco_drc_1.rpt; sign-off's routing check will judge them

Most markers lie between a short net and the net of a placement buffer with
38 to 97 pins. The nets keep their guides in the passes, and the router
draws the same wires on them. A sign-off run on that database (run
directory ``rel11-pre``, outside the release) passed ``routing``, ``drc``
and ``lvs``, so sign-off's checks did not see the markers. It failed
``slack`` by 2.1 ps at SS on one port path (``report_data[14]`` to
``report_head_slot[3]``, through a hold cell of global route), where the
ECO's last figure was +1.1 ps.

The new stage (``flow/markers.tcl``) removed the wires of every signal net
with a pin on a standard cell within 2 um of a marker, 1,193 nets, gave them
new guides and routed them again, which left no marker. It then extracted
the database and moved the cells of the paths within 5 ps of setup at SS to
a faster flavour, and hold stayed as it was at every corner::

    markers: pass 1, 1193 signal nets within 2 um of a marker routed again
    markers: pass 1, 0 router markers left
    markers: setup round 1, 14 cells to a faster flavour, SS setup 10.6 ps

A probe of ``drt::check_drc`` on the ECO's database listed 235 markers of
other kinds (end-of-line keep-outs and metal spacing, mostly at the SRAM
read-data pins and clock leaves) and none of the 18, so the stage reads the
router's own report that the ECO's log names.

Result
------

Sign-off at 131dae3 (``build/signoff/full.out``)::

    SIGNOFF OPEN dcr_engine (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  ir           0 of 2 items passed, 1422 s
            fail drop/VDD: 25.573 % (at most 3), 179 mV at u_exposure.u_filled_buy.u_ram (231.796, 66.96)
            fail drop/VSS: 24.116 % (at most 3), 169 mV at u_exposure.u_reserved_sell.u_ram (256.916, 66.576)
            pass setup/func/SS: 0.009772 ns (at least 0), report_data[11] to report_head_slot[0]$_DFFE_PP_/D

Own checks (``build/signoff/summary.txt``)::

    own floorplan: passed (check: 11 passed, 0 failed)
    own scan_shift: passed (19 passed, 0 failed)
    own four_state: passed (11 passed, 0 failed)
    own slvt_share: passed (1 passed, 0 failed)
    own gds_layers: passed (7 passed, 0 failed)
    signoff.sh: 0 unlisted failures

==========================================  =================  =================
Figure                                      release-10         release-11
==========================================  =================  =================
setup SS / TT / FF (ps, outputs included)   +18.6 / +74.7 /    +9.8 / +64.7 /
                                            +99.1              +94.0
hold SS / TT / FF (ps)                      +24.0 / +8.8 /     +15.5 / +7.0 /
                                            +3.2               +5.1
clk skew, tree stage (SS / TT / FF, ps)     30.9 / 22.1 /      35.2 / 22.7 /
                                            23.7               27.8
clk skew, final (SS / TT / FF, ps)          44.6 / 34.3 /      52.9 / 37.8 /
                                            29.6               31.7
hold cells flop D / SI / SRAM / total       287 / 165 / 784 /  317 / 169 / 458 /
                                            1,245              986
power at TT (mW)                            144.6              144.8
SLVT share                                  17.2%              16.5%
final netlist instances                     69,096             70,523
==========================================  =================  =================

The hold cells at the SRAM inputs fell from 784 to 458 with the same
margins, and the skew rose at every corner. Neither was worked on in this
run, and no cause is claimed for either. The bench of the landing commit
(4badb14, with the lower-report sweep also run with the gap filler and four
episodes of a busy key) was run on this build apart from the release run:
``bench`` 16 of 16, ``coverage`` 100% of lines and branches, ``mutants`` 30
of 30 and 19 of 20, ``gatesim`` 24 of 24 (run directory ``rel11-tb``).

Not run: the release bars (``signoff run --release``), which cannot pass
with ``ir`` open, and a second build to show that the new stage repeats.
