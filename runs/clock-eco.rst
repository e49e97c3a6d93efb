clock-eco-1 to clock-eco-3: the tree balanced on extraction
===========================================================

clock-eco-1: the latency balance on the routed database's extraction
--------------------------------------------------------------------

A probe of the fix that the skew row of ``signoff/pending`` names: run
the tree stage's latency balance (``flow/clock_balance.tcl``) again on
release-8's routed database (``7_route.odb``, before the hold ECO) with
its extracted parasitics read for each corner, and route the pads as an
ECO. A scratch script outside the repository, at 8 threads, reusing the
balance's procedures with two changes: no leaf is split, and the
placement estimate that the balance calls after each round is skipped, so
that the extracted parasitics stay; the ways and register files take no
pad.

On the routed database before any pad the figures equal sign-off's on the
final database within 0.1 ps::

    ceco: routed: clk SS insertion 372.8 ps (346.7 to 395.3), skew 48.6 ps over 11724 registers
    ceco: routed: clk TT insertion 286.0 ps (271.8 to 300.8), skew 29.0 ps over 11724 registers
    ceco: routed: clk FF insertion 237.4 ps (227.1 to 251.1), skew 24.0 ps over 11724 registers

The balance did not converge::

    clock_balance: round 1, 1375 leaf groups, BUFx2_ASAP7_75t_R pads, SS 346.8 to 394.3 (aim 394.3), TT 271.9 to 300.6 (aim 300.6), FF 227.5 to 251.1 (aim 251.1)
    clock_balance: round 1, 80 pads, 0 coarse pads made fine
    clock_balance: round 2, 1375 leaf groups, BUFx2_ASAP7_75t_R pads, SS 326.7 to 398.3 (aim 394.3), TT 245.4 to 300.6 (aim 300.6), FF 201.6 to 250.6 (aim 251.1)
    ...
    ceco: 784 pads
    ceco: balanced, unrouted pads: clk SS insertion 385.6 ps (366.0 to 406.4), skew 40.4 ps over 11724 registers
    ceco: balanced, unrouted pads: clk TT insertion 292.9 ps (273.2 to 307.3), skew 34.1 ps over 11724 registers
    ceco: balanced, unrouted pads: clk FF insertion 241.0 ps (221.8 to 252.7), skew 31.0 ps over 11724 registers
    ceco: balanced, unrouted pads: FF hold worst slack -10.5 ps, total negative slack -108.9 ps

After the first 80 pads the earliest group came 20 ps earlier at SS and
26 ps earlier at FF, where a pad can only delay. A pad changes the
connections of the net above it, and the timer then drops that net's
extracted parasitics, so the trunks that took pads time as if they had no
wire, and each round aims at a tree that is not there. The run was stopped
during its detailed route (784 new cells, 30,894 nets to route again), and
nothing of it was kept.

So a balance on extracted parasitics needs an extraction after every
round of pads, each round routed: about 15 minutes a round at this size.
A change that keeps every net's connections keeps the extraction valid:
swapping a tree buffer between flavours of one footprint (run
``clock-eco-2``).

clock-eco-2: tree buffers swapped between flavours
--------------------------------------------------

A second scratch script on release-8's final database with its SPEF read
for each corner, at 8 threads. At each step it takes the corner where the
skew stands furthest above its target (35 / 25 / 20 ps at SS / TT / FF),
the earliest and the latest register there, and the LVT tree buffers
above each whose whole subtree lies on that side of the mean. It swaps
one of them, an early subtree's to RVT (slower) or a late subtree's to
SLVT (faster), keeps the swap if the worst ratio of skew to target falls,
and times again on the same parasitics, which stay valid since no net
changes its connections::

    vt: start SS 48.5 (346.7..395.1) TT 28.9 (271.8..300.7) FF 24.0 (227.0..251.0)
    vt: move 1 clkbuf_4_12__f_u_output.g_word\[9\].u_gate.gated_clk -> R SS 48.1 (347.1..395.1) TT 28.6 (272.1..300.7) FF 24.0 (227.0..251.0)
    vt: move 3 clkbuf_4_8__f_u_table.g_bank\[5\].u_bank.g_buffer\[1\].u_gate.gated_clk -> SL SS 46.5 (347.9..394.4) TT 28.1 (272.6..300.7) FF 24.0 (227.0..251.0)
    ...
    vt: no candidate at iteration 15
    vt: end after 14 swaps SS 42.6 (347.9..390.5) TT 27.4 (272.6..300.0) FF 24.0 (227.0..251.0)
    vt: FF hold worst slack 5.8 ps, total negative slack 0.0 ps

Fourteen swaps took the skew from 48.5 / 28.9 / 24.0 to 42.6 / 27.4 /
24.0 ps, with the worst setup and hold slacks unchanged (SS setup
+9.1 ps, hold +10.3 / +7.1 / +5.8 ps, the flow's reading of release-8),
and then no buffer
was left whose whole subtree lay early or late: the earliest registers
hang under clock gates, whose own flavour this probe leaves alone, and
above a gate the subtrees mix early and late groups. A swap moves a
buffer's delay by one or two ps, against the 13 to 19 ps by which the
output word groups come early at SS. Flavour swaps alone therefore do
not reach the target; the balance on extraction needs routed pad rounds,
each extracted again (clock-eco-1).

clock-eco-3: routed and extracted rounds of pads
------------------------------------------------

A third scratch script ran the balance one round at a time on release-8's
routed database (``7_route.odb``) and its extraction: one round of coarse
pads (``BUFx2`` RVT, 25.4 / 17.6 / 12.9 ps at SS / TT / FF, as measured
in clock-eco-1), placed with every other cell locked, the pads' nets and
the signal nets of the cells within 1 um of a pad routed again with the
clock nets' non-default rules taken off (as in the routed ECO, with its
DRT-1231 retry), then extracted in a session of its own before the next
round, at 8 threads. Rounds of finer pads were to follow::

    clock_balance: round 1, 1375 leaf groups, BUFx2_ASAP7_75t_R pads, SS 346.8 to 394.3 (aim 394.3), TT 271.9 to 300.6 (aim 300.6), FF 227.5 to 251.1 (aim 251.1)
    clock_balance: round 1, 188 pads, 0 coarse pads made fine
    ceco: 188 new cells, 5725 nets to route again
    [ERROR DRT-1231] Pin park_insert\[45\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_report_input.skid_slot\[93\]$_DFFE_PP_/SI does not have access point
    [INFO DRT-0199]   Number of violations = 1384.

The route stopped twice on a flop pin that a new pad had left without
access, and the third attempt ended with 1,384 markers (465 end-of-line
keep-out, 315 corner spacing, 119 shorts). Read on its extraction, the
round made the skew worse::

    ceco: in: clk SS insertion 383.4 ps (360.7 to 410.9), skew 50.2 ps over 11724 registers
    ceco: in: clk TT insertion 293.0 ps (277.5 to 309.8), skew 32.3 ps over 11724 registers
    ceco: in: clk FF insertion 242.2 ps (227.3 to 255.3), skew 27.9 ps over 11724 registers
    ceco: in: FF hold worst slack -13.0 ps, total negative slack -32.5 ps

The latest group rose from 394.3 to 410.9 ps at SS, past the aim and its
4 ps of tolerance: the trunks that took pads were routed again, with
other lengths than before, and the pads sit where the legaliser found room
rather than at their nodes. The probe was stopped after that round; its
databases were not kept. A clock ECO of pads on this routed block
therefore needs room for the pads beside the tree's nodes (spare sites
kept free from placement on), and its pad delays and trunk changes
measured after routing, not predicted.
