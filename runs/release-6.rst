release-6: the closing make signoff of release 1.2
==================================================

``make signoff`` in a fresh clone of commit 464275d (RTL a841575) under
``/work``, with an empty ``build/`` and an empty ``signoff/pending`` as
committed, from 21:27 UTC (``SIGNOFF_JOBS=14``). No script was changed
while it ran. Against release 1.1 (run ``release-5``) it carries the LVT
tree with the latency balance, the ways' lead and the ``clk_ctl`` balance
at FF (plan, Tree plan to ``clk_ctl``), and the cells are mirrored at the
start of global route instead of at the end of placement and of the tree
stage.

Stage figures (the flow's own lines)::

    place: 63683 cells, 9467 um2, taps 99 um2, macros 23595 um2, utilization 52.7%
    place: flavours RVT 45309, LVT 7663, SLVT 10711 (16.8% SLVT)
    scan_order: 16 chains of 738 to 739 flops, 1364 links between clusters, 3 lockup latches (was 5), 0 empty nets removed
    cts: 606 clock pads
    cts: clk_ctl -2.7 ps early at FF after 11 buffers, 14.1 ps a buffer
    cts: clk     SS insertion 405.0 ps (388.4 to 421.0), skew 32.6 ps over 11724 registers
    cts: clk     TT insertion 310.7 ps (301.6 to 320.9), skew 19.3 ps over 11724 registers
    cts: clk     FF insertion 258.0 ps (248.0 to 266.0), skew 18.0 ps over 11724 registers
    cts: clk_ctl SS insertion 451.6 ps (443.2 to 454.2), skew 11.1 ps over 100 registers
    cts: clk_ctl TT insertion 331.9 ps (326.1 to 334.1), skew 8.0 ps over 100 registers
    cts: clk_ctl FF insertion 262.5 ps (257.7 to 264.5), skew 6.9 ps over 100 registers
    cts: worst SRAM clock slew 37.2 ps at TT (limit 60 ps)
    hold_buffers: flop_d 173 flop_si 18 sram_input 0 output_port 0 other 0 mixed 3 unexpected 0 total 194 delay_cells 194 eco_cells 0
    [INFO GRT-0018] Total wirelength: 981336 um
    route: global route overflow in 0 gcells
    route: port budgets of clk count from u_table.bank_entry[74]$_SDFF_PN0_/CLK
    route: setup repaired: SS setup worst slack 0.0 ps, total negative slack 0.0 ps
    route: setup repaired: FF hold worst slack -8.8 ps, total negative slack -118.5 ps
    route: hold repair margin 10.0 ps more at 392 clock pins of class port
    route: hold repair margin 15.0 ps more at 24 clock pins of class sram
    route: 544 hold cells added at global route
    route: repaired: SS setup worst slack -3.4 ps, total negative slack -3.4 ps
    route: repaired: SS hold worst slack 26.2 ps, total negative slack 0.0 ps
    route: repaired: TT hold worst slack 16.2 ps, total negative slack 0.0 ps
    route: repaired: FF hold worst slack 8.0 ps, total negative slack 0.0 ps
    hold_buffers: flop_d 292 flop_si 145 sram_input 293 output_port 0 other 0 mixed 8 unexpected 0 total 738 delay_cells 736 eco_cells 0
    route: 0 DRC violations after detailed route
    route: detailed route 2743 s
    eco: routed: SS setup worst slack 5.7 ps, total negative slack 0.0 ps
    eco: routed: SS hold worst slack -2.6 ps, total negative slack -2.6 ps
    eco: routed: TT hold worst slack -3.5 ps, total negative slack -3.5 ps
    eco: routed: FF hold worst slack -15.8 ps, total negative slack -3328.9 ps
    eco: 4 pins over their slew limit
    eco: slew round 1, 0 drivers to a faster flavour, 4 pins over their limit
    eco: hold round 1, 223 cells to a slower flavour (226 registers or fixed cells and 462 cells of the slowest flavour on the paths), hold SS -2.6 TT -3.5 FF -12.7 ps
    eco: round 1, 416 delay cells at 416 hold endpoints (port 1, sram 415), 0 with too little setup
    eco: round 1, 4390 nets to route again
    [ERROR DRT-1231] Pin replay_slot\[110\]$_DFFE_PP_/SI does not have access point
    eco: round 1, detailed route attempt 1 stopped: DRT-1231
    Error: eco.tcl, 464 DRT-1231
    build: FAILED, nothing else was run

The run stopped in the routed ECO at 00:06 UTC, so there is no final
database, no sign-off verdict and no release 1.2. The ECO's retry after
DRT-1231 takes the pin from the error's message, and this router's error
carries only its code (the pin is named in the log), so the retry never
ran. ``flow/eco.tcl`` now takes the pin from the stage's log when the
message has none, and puts a buffer beside the driver of each net still
over the slew limit in the first routed round; run ``eco-2`` tries both on
this run's routed database.

Arrivals of the tree stage by group (``scripts/clock_groups.tcl``,
placement estimates, mean offset from all ``clk`` registers at SS, TT and
FF, in ps; release 1.1's in ``doc/plan.rst``, Causes of skew)::

    clock_groups: gate    -11.7   -1.5   +4.1  ...   128  u_output.u_head_gate.u_gate
    clock_groups: gate    -10.4   -0.8   +4.4  ...  1920  u_output.g_word[*].u_gate.u_gate
    clock_groups: gate     +0.1   -1.6   -2.4  ...  3289  u_table.g_bank[*].u_bank.g_buffer[*].u_gate.u_gate
    clock_groups: gate     +2.9   -0.8   -3.1  ...  1010  u_park.g_entry[*].u_gate.u_gate
    clock_groups: gate     +3.3   +1.4   +0.4  ...  5296  (none)
    clock_groups: gate     +3.8   +1.8   -0.5  ...    16  u_control_core.u_park_age_gate.u_gate
    clock_groups: gate     +6.3   +1.8   -0.7  ...    65  u_control_core.u_response_gate.u_gate

The ways lead the registers' mean by 3.4 to 34.9 ps at FF and 24.8 to
61.7 ps at SS (bank 4 most, bank 7 least); the register files sit within
3.8 ps of it. The picture of the tree at this stage is
``runs/clock-tree.png`` (``scripts/clock_picture.tcl``: buffers in orange,
pads as blue stars, gates in red, leaf nets in green).

Against release 1.1 (run ``release-5``):

=============================  ================  ================
Figure                         release-5         release-6
=============================  ================  ================
skew, tree stage, SS/TT/FF     82.0/57.1/49.3    32.6/19.3/18.0
insertion at SS, tree stage    448.7             405.0
``clk_ctl`` mean at FF         233.5 (clk 269.4) 262.5 (clk 258.0)
hold cells after the tree      1,923             194
hold cells after global route  3,333             738
SS setup after global route    -26.6             -3.4
global-route wire length       973,570 um        981,336 um
detailed-route wire length     846,227 um        854,334 um
FF hold on extraction          -11.0 (1 end.)    -15.8 (415 SRAM)
=============================  ================  ================

The tree met the skew targets at the tree stage, and global route needed
544 hold cells instead of 1,410. On extraction, though, 415 way
write-data pins missed hold at FF by up to 15.8 ps. ``scripts/hold_step``
on the two stages' endpoint dumps shows why::

    corner class endpoints  mean_step  worst_step  p10_step  mean_clock_part  mean_data_part  worst_after
    FF     d          1597        0.3       -17.0      -2.8             33.2           -32.9          9.0
    FF     port        122       -2.3       -24.2      -7.3             32.1           -34.3         -3.6
    FF     scan      10714       -0.8       -14.0      -1.8             34.8           -35.6          3.0
    FF     sram       1106      -22.7       -43.9     -38.6             14.6           -37.3        -15.8

For every class the data came some 35 ps faster on extraction than in the
global-route estimate, and for the registers the clocks gained as much
back. At the ways the clock part gained only 14.6 ps: the launching flops'
clocks sped up with every other register's, while the ways' clocks, on
their own mouth drivers and wide-rule trunks, moved less. In release 1.1
the SRAM clocks hung one level below the leaves' drivers, like the
registers, and the 15 ps of extra margin at the SRAM inputs covered the
step; here it did not. The routed ECO put a delay cell at each of them.

Four pins are over the slew limit at SS (320 ps) on extraction, on long
nets that a scan flop's QN drives (a link between clusters of the new
chain order). The ECO mends slew only by a faster flavour of the driver,
and it moves no register, so they stay::

    u_table.g_bank[5].u_bank.buffer_entry[312]$_DFF_P_/SI  320.00  329.93   -9.93 (VIOLATED)
    _089221_/A2                           320.00  327.12   -7.12 (VIOLATED)
    u_table.g_bank[7].u_bank.buffer_entry[372]$_DFF_P_/QN  320.00  327.10   -7.10 (VIOLATED)
    _088883_/D                            320.00  320.32   -0.32 (VIOLATED)

A rebuild repeats. A second clone of 464275d built from placement to
global route in its own folder (run ``repeat-6``, from 21:39, 8 threads as
the Makefile pins) gave the same stage lines but for the run times, and
``scripts/repeat_check`` found the DEF of every stage database equal::

    repeat_check: 4_place equal, 215676 lines
    repeat_check: 5_scan equal, 215719 lines
    repeat_check: 6_cts equal, 222765 lines
    repeat_check: 7_groute equal, 224143 lines
    repeat_check: all stages equal

The tree trials' databases (``tree-C`` for placement and scan, ``tree-H``
for the tree) are equal to release-6's too.

eco-2: the ECO fixes on this run's routed database
--------------------------------------------------

The ECO stage alone, with the changed ``flow/eco.tcl``, on a copy of this
run's stages up to detailed routing (run ``eco-2``, from 00:12 UTC, 12
threads). It found the same extraction figures and put a ``BUFx4`` (LVT)
beside the driver of the two nets with pins over the slew limit, and the
same 416 delay cells::

    eco: round 1, 2 buffers on nets over the slew limit
    eco: round 1, 418 delay cells at 416 hold endpoints (port 1, sram 415), 0 with too little setup
    eco: round 1, 4467 nets to route again

(The count of delay cells in that line included the two slew buffers; the
line now leaves them out.) The router then met the same
pin without an access point, and the retry now found it in the log::

    [ERROR DRT-1231] Pin replay_slot\[110\]$_DFFE_PP_/SI does not have access point
    eco: round 1, detailed route attempt 1 stopped: DRT-1231
    eco: round 1, wires of replay_slot\[110\]$_DFFE_PP_ routed again

The second attempt was in its first optimization iteration at 01:01 UTC, when the session's
work had to land, so whether it routes clean, whether the two buffers
bring the four pins under the slew limit, and what extraction then reads,
are not known. If the pin has no access point because a new cell beside
it covers it, wiping wires will not give it one, and the retry will stop
at the third attempt; moving that cell would be the next fix.
