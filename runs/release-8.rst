release-8: the closing make signoff of release 1.2
==================================================

``make route`` in a fresh clone of commit 3ce7f80 (RTL a841575) under
``/var/cache``, with an empty ``build/`` and an empty ``signoff/pending`` as
committed, from 15:21 UTC, and then ``make signoff`` (``SIGNOFF_JOBS=14``)
in the same clone at e5299b4 from 16:53 UTC. Between the two commits only
``flow/eco.tcl`` changed among the stage inputs (a figure script was
added), so every stage up to
detailed routing kept its stamp and only the routed ECO onward ran again.
The stage lines up to detailed routing equal release-7's (23b42c1, whose
stage inputs are the same) but for run times.

Verdict (``build/signoff/full.out``)::

    SIGNOFF PASS dcr_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` had nothing to compare in this clone, which has no lock folder
beside it. The release run (``release-1.2.rst``) ran from a clone of the
same commit under ``/work`` on the same build, where ``lock`` is compared.
Own checks (``build/signoff/summary.txt``)::

    own floorplan: passed (check: 11 passed, 0 failed)
    own scan_shift: passed (19 passed, 0 failed)
    own four_state: passed (11 passed, 0 failed)
    own slvt_share: passed (1 passed, 0 failed)
    own gds_layers: passed (7 passed, 0 failed)
    signoff.sh: 0 unlisted failures

The routed ECO
--------------

Release-7 failed on one M5 spacing marker that its routed ECO left. The
ECO's router started from 1,563 markers although it had only 242 nets to
route, stopped at DRT-1231 on a flop far from its two new cells, and ended
its retry at 895 markers, nearly all between clock nets and the rails.

The tree builder gives each clock root and gated net a non-default rule
with double spacing on M1 to M3 (``CTS_NDR_*``, 325 nets with the SRAM
clock nets' own rule). Read back from the database, the clock nets break
that spacing in the router's view, on M1 and M2 against the rails and the
pads' own pins, although the main route had ended at 0. A fresh session that only reads the unchanged
routed database and starts the router shows it (probe ``diag-8``, three
threads, stopped after the first iteration)::

    [INFO DRT-0199]   Number of violations = 876.

The router cannot mend these markers and spends its iterations on them.
In release-7 it left one real spacing marker among them. The first ECO of this run, at 5b98f04 (the
retry keeping clock wires, marker nets routed again), repeated release-7
exactly: DRT-1231 on ``u_table.g_bank[6].u_bank.buffer_entry[204]/SI``,
then 2,490 markers falling to 895, and 1,359 at the start of its first
extra pass. It was stopped at 16:53 UTC.

At e5299b4 the ECO session takes the non-default rules off the clock nets
while it routes and sets them back after. The clock wires stay as the main
route drew them, and the rerouted nets keep the LEF's spacing to them,
which is what sign-off's ``routing`` check holds them to::

    eco: round 1, 2 delay cells at 2 hold endpoints (port 2), 0 with too little setup
    eco: round 1, 242 nets to route again
    eco: round 1, 325 nets routed without their non-default rules
    eco: round 1, 0 DRC violations after the ECO route
    eco: 588 s

With the rules off, the router still counted 743 markers after its first
iteration, but it mended them all in three more, without DRT-1231.
The stage took 10 minutes, against 66 in release-7.

Slack and the ECO against release 1.1
-------------------------------------

=====================================  ===============  ===============
Figure (sign-off ``slack``, ``func``)  release-5 (1.1)  release-8 (1.2)
=====================================  ===============  ===============
setup SS (outputs included)            +2.7 ps          +9.1 ps
setup TT / FF                          +69.6 / +97.3    +56.4 / +84.1
hold SS / TT / FF                      +8.1 / +8.3 /    +10.3 / +7.1 /
                                       +3.3 ps          +4.5 ps
shift setup SS                         +2.09 ns         +1.95 ns
SS setup entering the ECO              -37.5 ps         +9.1 ps
ECO faster flavours                    88               0
ECO delay cells                        1                2
clock-pin slew at TT                   38.4 ps          32.5 ps
port registers from the mean           35.6 ps          22.4 ps
=====================================  ===============  ===============

The worst paths are in ``release-8-paths.txt`` (``scripts/worst_paths``).
SLVT is 16.2% of the instances (11,180 of 68,805), against 28% allowed.
IR drop is 2.18% on ``VDD`` and 1.64% on ``VSS`` (1.28% and 1.36% in 1.1),
under the 3% limit.

Clock tree
----------

``scripts/clock_groups.tcl`` on the tree stage (placement estimates) and on
the final database (extracted), over 11,724 ``clk`` registers, against the
plan's 35 / 25 / 20 ps:

==============  =================  =================  ==================
Stage           SS                 TT                 FF
==============  =================  =================  ==================
tree, 1.1       82.0               57.1               49.3
tree, 1.2       32.6 (405.0 mean)  19.3 (310.7)       18.0 (258.0)
final, 1.2      48.5 (372.8 mean)  28.9 (285.9)       24.0 (237.4)
==============  =================  =================  ==================

The target is met at the tree stage and missed on the final database at
every corner. Following each clock gate's registers from one database to
the other (``GROUP_DUMP`` of ``scripts/clock_groups.tcl`` on the tree
stage and on the routed database with its extraction, aggregated by gate)
finds the growth in whole gated groups. Every register arrives 15.7 to
42.8 ps earlier on extraction (median 31.6 ps at SS), but the groups do not
move together:

=====================================  =========  =============  =============
Group (SS, offset from the mean)       Registers  tree stage     final
=====================================  =========  =============  =============
``u_output`` word gates                1,920      -10.4          -18.6
``u_output`` head gate                 128        -11.7          -19.8
``u_table`` write-buffer gates         3,289      +0.1           +2.9
of which bank 5 buffer 1               137        +7.0           +19.3
of which bank 4, buffers 0 to 2        411        -3.8 to +1.0   +4.6 to +7.7
ungated registers                      5,296      +3.3           +4.5
=====================================  =========  =============  =============

The output word gates gain 8 to 9 ps on the mean, and the write-buffer
gates of banks 4 and 5 lose 5 to 12 (the bank rows are from the routed
database before the ECO, which left every clock wire in place). The
balance aimed each group on the tree stage's estimate, with the clock wires on M5. The routed clock nets
use M4 to M7 and detour around the macros, so the estimate is wrong by a
different amount on each branch. Mending it needs the balance on routed
clock parasitics, after global route or as a clock ECO on the routed
database. That was not done for 1.2.

SRAM clocks lead the registers' mean by 19.6 to 61.4 ps at SS on the final
database (ways; banks 3 and 4 lead most), and the register files' read
clocks come 3.1 to 12.9 ps after it. Insertion of ``clk`` at SS is 372.8 ps
mean (346.7 to 395.1), against release 1.1's 448.7. ``clk_ctl`` registers
arrive at 426.0 / 314.1 / 249.2 ps at SS / TT / FF
(``scripts/clock_report``).

Hold cells
----------

``scripts/hold_buffers.tcl``, by the endpoint that each cell protects:

===============  =========  =========  =========  =========  =========  =========
Class            1.1 tree   1.1 grt    1.1 final  1.2 tree   1.2 grt    1.2 final
===============  =========  =========  =========  =========  =========  =========
flop D           210        337        337        173        288        288
flop SI          72         193        194        18         136        138
SRAM input       1,635      2,787      2,787      0          777        777
mixed            6          16         16         3          11         11
all              1,923      3,333      3,334      194        1,212      1,214
===============  =========  =========  =========  =========  =========  =========

Flop D and SI hold 426 cells against a target of at most 177 (a third of
1.1's 531), so that target is missed. The SRAM inputs hold 777 against
1.1's 2,787. With every hold cell at zero delay (``scripts/hold_need.tcl``
on the final database with its extraction), 184 SRAM and register-file
pins miss sign-off's hold at FF, 183 of them at the ways of banks 6 and 7
(worst -11.8 ps) and one register-file input. So about 184 cells would
meet sign-off on these parasitics. Global route put in 777, because it
repairs every pin within 23 ps, and within 48 ps at those four ways, to
cover the step from its estimate to extraction (plan, Hold cells by what
they protect), and most of those pins end well above zero.

Power
-----

Sign-off ``power`` at TT on the workload, by group:

=========================  =============  ===============
Group                      release-5      release-8
=========================  =============  ===============
clock network              n/m            7.80 mW
registers                  n/m            8.26 mW
logic                      n/m            11.20 mW
macros                     n/m            117.37 mW
total                      143.7 mW       144.62 mW
=========================  =============  ===============

Release-5 recorded only the total. Release 1.2 draws 0.9 mW more, so the
target of at most 143.7 mW is missed. Sign-off's table of instances
(``power/instances.tsv``) sums to 89.4 mW. The difference to the total
lies in the macro group (117.37 mW against 62.17 mW in the macros' own
rows), which the log does not itemise. Leakage is 2.71 mW, and the
standard cells take 0.13 mW of it, so a threshold swap could not win the
difference back. The clock buffers, pads and balance buffers draw 6.85 mW
in their rows.

Repeat
------

Run ``gr-8`` built ``make finish`` from a second clean clone, of f74633f
(whose stage inputs equal e5299b4's), in its own folder at the same pinned
thread counts, 17:47 to 18:51 UTC. Its stage lines equal release-8's but
for run times (187 lines from synthesis to the final database), and
``scripts/repeat_check`` found every stage database equal::

    repeat_check: 4_place equal, 215676 lines
    repeat_check: 5_scan equal, 215719 lines
    repeat_check: 6_cts equal, 222765 lines
    repeat_check: 7_groute equal, 225282 lines
    repeat_check: 7_route equal, 1671410 lines
    repeat_check: 7_eco equal, 1671378 lines
    repeat_check: 8_final equal, 1807938 lines

Release-8 built its stages up to detailed routing at 3ce7f80 and the rest
at e5299b4, and gr-8 built them all at one commit, so the equal databases
also show that the change of commit in the middle of release-8 changed
nothing.

What went unchecked
-------------------

- ``antenna``: the kit has no antenna rules. ``frozen``, ``rebuilt``,
  ``levels`` and ``faults`` have nothing listed, and ``record`` wrote the
  figures here and compared none.
- The SRAM views are typical-only, so every timing figure through an SRAM
  is an estimate, and the GDS holds the SRAMs as empty cells.
- Probe ``diag-8`` ran outside the repository (a session that reads the
  routed database, lists the nets with non-default rules and runs one
  router iteration). It is described here and was not committed.

Pictures: ``routed.png`` (final layout) and ``clock-tree-final.png``
(``scripts/clock_picture.tcl``) are this run's.
