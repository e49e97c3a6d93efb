release-1: first whole build to GDS and sign-off
================================================

``make signoff`` in a clean clone of main, started at f93b9ac (RTL a841575)
with every stage from synthesis on. The stages up to detailed routing ran
once, unchanged. Four flow scripts were mended while it ran, each between
stages and each committed and pulled into the clone before its stage ran
again; make's content stamps then redid only the changed stage and those
after it:

- 9b645c5 and ad81a19, before detailed routing: the routed database is
  written straight after the router, and markers no longer delete it.
- d1fc35a, 4757dc8, bf1846d and 20a28f5, the ECO stage: the resizer stopped on the
  routed database (RSZ-0074, twice), own hold buffers then stopped the
  router (DRT-1231), so the ECO kept only flavour swaps.
- 376e61a and f282a8d: the final stage's own timing read from a SPEF, and
  the ECO's slew step with the configuration's [[allow]] and related
  clocks, which the first sign-off run asked for. This last step ran
  in a copy of the clone's build (everything but ``build/signoff``), since
  the first sign-off run was still reading the clone's final database.

Stage figures (func, SS setup and FF hold, from each stage's log):

=========  =========  ==========  ========  =========================================
Stage      SS setup   FF hold     Cells     Notes
=========  =========  ==========  ========  =========================================
place      +0.1 ps    n/m         64,423    18.3% SLVT, utilization 52.8%
scan       +0.1 ps    n/m                   16 chains of 738-739, 7 lockup latches
cts        -0.4 ps    +5.8 ps     77,639    10,301 hold buffers; SRAM clock slew 41.6 ps
groute     -4.8 ps    -27.7 ps              no overflow, 956,933 um
route      (below)                          0 markers after 8 passes, 2,605 s on 12 threads
eco        +6.8 ps    -25.9 ps              52 cells on failing paths and 2 slew drivers
                                            moved to a faster flavour; no new wires
=========  =========  ==========  ========  =========================================

The routed database before the ECO measured -22.7 ps of setup at SS (13
endpoints, all reading bank 7's way 1, whose clock arrives 505 ps after the
edge against 393 ps at the ``bank_entry`` registers) and -25.9 ps of hold at
FF, TNS -652.7 ps over 698 endpoints below 5 ps. Detailed routing wrote
825,503 um of wire (M2 125,192, M3 271,090, M4 185,400, M5 164,709, M6
58,123, M7 20,988) and 770,657 vias.

ECO attempts on the routed database
-----------------------------------

1. Resizer setup repair after ``global_route -start_incremental``: RSZ-0074
   at its first move ("Failed to build tree from global routes for pin
   place13134/Y ... found route to 1 pins, expected 31").
2. The same after ``estimate_parasitics -placement``, and again after a
   fresh full ``global_route``: the same error on the same net.
3. Own ECO: 52 flavour swaps on the failing paths (SS setup -22.7 to +6.8
   ps) and 750 BUFx2 in front of the 698 hold endpoints, legalised alone.
   The incremental detailed route stopped in its second pass, 40 minutes in,
   at DRT-1231 on untouched pins beside the new buffers
   (``buffer_entry[288]/SE``, ``g_word[5].data[65]/D``).
4. Flavour swaps only (the flow as landed): no new wire. The hold buffers
   stay off (``ECO_HOLD=1`` turns them on, with the wires of every cell
   within 2 um of a new buffer cleared too). A trial of that on 6 threads,
   apart from the release, cleared the wires of 15,963 nets; its router went
   from 14,851 markers after the first pass to 1,195 after the second and
   was then stopped, for time, to free the cores for sign-off. It is not
   part of this result.

The final stage's own timing figures in this run (SS hold -91.0 ps, SS
setup +51.7 ps) were wrong: ``extract_parasitics`` in a session with three
corners loaded left data nets without parasitics. The same database read
through a SPEF from its own extraction session gives the ECO's figures; the
final stage does that since 376e61a. Sign-off extracts on its own and agrees
with the ECO's figures (below).

Sign-off, first run (on the database before f282a8d)
----------------------------------------------------

``signoff run signoff/dcr_engine.toml`` in the clone (``lock`` was N/A
there, since the clone has no locked copy beside it; the main tree's own
``lock`` check passes in CI):

=============  ======  ==================================================
Check          Result  Figure
=============  ======  ==================================================
placement      PASS    taps within 12.42 um of every cell
design         PASS
size           PASS
structure      FAIL    2 constant outputs and 68 unread inputs, all of
                       them as the specification makes them: listed
                       under [[allow]] at f282a8d
grid           PASS
bench          PASS    15 of 15
electrical     FAIL    8 pins over 320 ps at SS (333.6 ps worst), mended
                       by the ECO's slew step at f282a8d
parasitics     PASS
slack          FAIL    hold -11.9 ps at TT and -26.6 ps at FF, in both
                       modes (67 endpoints at FF); setup +6.8 ps at SS
crossings      FAIL    453 crossings between clk and clk_ctl unlisted:
                       related_clocks at f282a8d
corners        PASS
coverage       PASS    99.7% lines, 99.6% branches
lvs            PASS
macros         PASS
exceptions     PASS
constrained    PASS
clocks         PASS    clock-pin slew 38.9 ps at TT (60); port registers
                       within 39.6 ps of the mean (55.6)
sdc            PASS
equiv          PASS    11,823 registers and 2,808 macro inputs proved
power          PASS    144.2 mW at TT on the workload
routing        PASS    0 violations, 0 opens, 0 shorts, nothing above M7
gatesim        PASS    22 of 22
ir             FAIL    23.1% on VDD (161 mV), 22.7% on VSS, at the
                       exposure register files
=============  ======  ==================================================

Worst paths, from sign-off's timing reports of this run:

======  ======  ======  =========  ==========================================
Mode    Corner  Check   Slack      Path
======  ======  ======  =========  ==========================================
func    SS      setup   +6.8 ps    bank 7 way 1 to ``bank_entry[27]``
func    SS      hold    +9.9 ps    ``response_high[23]`` to ``bank_entry[451]``
func    TT      setup   +68.5 ps   ``rst_n`` to ``report_ready``
func    TT      hold    -11.9 ps   ``bank_entry[23]`` QN to ``delta_data[110]`` SI
func    FF      setup   +91.4 ps   ``rst_n`` to ``report_ready``
func    FF      hold    -26.6 ps   ``bank_entry[23]`` QN to ``delta_data[110]`` SI
shift   SS      setup   +2,200 ps  ``scan_in[14]`` to ``buffer_entry[184]``
shift   SS      hold    +9.9 ps    ``response_high[23]`` to ``bank_entry[451]``
shift   TT      setup   +2,286 ps  ``scan_in[14]`` to ``buffer_entry[184]``
shift   TT      hold    -11.9 ps   ``bank_entry[23]`` QN to ``delta_data[110]`` SI
shift   FF      setup   +2,334 ps  ``scan_in[14]`` to ``buffer_entry[184]``
shift   FF      hold    -26.6 ps   ``bank_entry[23]`` QN to ``delta_data[110]`` SI
======  ======  ======  =========  ==========================================

IR drop, from sign-off's voltage map of VDD: standard cells 5.9 mV median,
10.7 mV at the 90th percentile, 39.1 mV at the 99th and 58.4 mV at worst,
beside the register files; the order-table ways 15 to 28 mV; the register
files' own supply nodes 121 to 161 mV. The grid's M5 straps over the
register files do not carry their current; the cause is not analysed yet.

The routed layout is ``routed.png`` (before fill).

Sign-off, second run (f282a8d)
------------------------------

``make signoff`` again, in the copy of the clone's build, after the ECO's
slew step and the configuration's [[allow]] entries and related clocks:
the ECO, final stage and views ran again, then ``signoff run``.

24 checks passed, ``structure``, ``crossings`` and ``electrical`` among
them (worst slew 303 ps at SS against 320), and the figures of the first run
stayed: setup +6.8 ps, hold -26.6 ps at FF, IR 23.1%, 77,738 placed cells,
144.2 mW. DRC ran the deck's 258 rules on the drawn part (the SRAMs are
black boxes taken as their LEF pins) and found nothing; the GDS has every
wire, via, pin and cell of the database. Failed: ``slack`` (hold), ``ir``,
``rtl``, and ``record`` (an error: no ``runs/signoff.csv`` yet). The verdict
was SIGNOFF FAIL, not OPEN, although ``signoff/pending`` listed all four by
the time the run ended: the rows were committed and pulled into the clone
while the run was going, after it had started with the earlier list. Which
list a run reads, and whether an error can stand as pending, is not
settled by this run.

The project's own checks on the final database all passed: floorplan (11
of 11, utilization 54.9%), scan shift through every chain of the final
netlist (19 of 19), four-state (11 of 11), SLVT share (15.4%) and GDS layers
(7 of 7).

Sign-off, third run (--record)
------------------------------

``signoff run signoff/dcr_engine.toml --record`` on the same build, with the
pending list of 45cd7b4 in the clone from the start. Verdict: SIGNOFF OPEN,
24 checks passed; open, each in ``signoff/pending``: ``slack`` (hold, the
figures above), ``ir`` and ``rtl``. ``record`` wrote 17 figures to
``runs/signoff.csv``, which later runs are compared with. This suggests
that the second run's FAIL came from the list it read at its start.
