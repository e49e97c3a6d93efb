tree-E and tree-F: split leaves, and pads that never overshoot
===============================================================

Two versions of the latency balance, each run alone on one saved tree
database: the tree stage of an intermediate trial (``tree-D``: the LVT
tree, the ways' drivers three levels above the leaf, the register files
without lead) written just before the balance. Figures are
``scripts/clock_groups.tcl`` on the balanced database (placement
estimates, every ``clk`` register).

``tree-E`` kept the least-squares fit of ``tree-C`` and added two things:
each group is timed as the middle of its earliest and latest sink over up
to 16 sinks, not the mean of its first four; and a leaf whose own sinks
spread by more than 5 ps at FF is split, its early half getting a pad of
its own (5 leaves, among them ``clkbuf_leaf_156``, 11.2 ps at FF and 22.3
ps at SS over 6 registers in ``tree-C``)::

    clock_groups: SS mean 408.6 ps, 387.2 to 431.0, skew 43.7 ps
    clock_groups: TT mean 313.0 ps, 299.7 to 325.4, skew 25.8 ps
    clock_groups: FF mean 259.7 ps, 246.6 to 274.9, skew 28.3 ps
    clock_groups: SS earliest 387.2 ps at u_output.g_word\[9\].data\[118\]$_DFF_P_, ... 10 cells from the port
    clock_groups: SS latest   431.0 ps at u_table.g_bank\[5\].u_bank.buffer_entry\[159\]$_DFF_P_, ... 15 cells from the port

The splits took the wide leaves out, but the extremes stayed where the
fit had put them: the output word leaves 21 ps early at SS and on time at
FF, the bank 5 write-buffer leaves late at SS. After the coarse rounds the
group range had been 36.5 / 20.5 / 18 ps at SS / TT / FF; the fine rounds
widened it, each fine pad taking some group past the aim at FF to mend
SS.

``tree-F`` changed the rule: a group takes only as many pads as keep it
within 4, 3 and 2 ps of the aim at SS, TT and FF, so no pad makes a group
the latest at any corner, and a fine pad may go anywhere in the tree::

    clock_balance: round 12, 1380 leaf groups, BUFx2_ASAP7_75t_SL pads, SS 388.4 to 417.7 (aim 412.4), TT 301.6 to 319.4 (aim 314.0), FF 247.7 to 265.3 (aim 265.6)
    clock_groups: SS mean 404.9 ps, 388.4 to 419.7, skew 31.4 ps
    clock_groups: TT mean 310.7 ps, 301.7 to 320.9, skew 19.1 ps
    clock_groups: FF mean 258.1 ps, 248.0 to 265.4, skew 17.3 ps

=================  ================  ================  ================
Skew (ps)          SS (target 35)    TT (target 25)    FF (target 20)
=================  ================  ================  ================
release-5          82.0              57.1              49.3
tree-C             44.4              28.2              29.1
tree-E             43.7              25.8              28.3
tree-F             31.4              19.1              17.3
=================  ================  ================  ================

``tree-F`` meets the three targets on placement estimates. The output
word leaves are still the earliest at SS, left early rather than made late
at FF. The ways' lead from three levels up came to only 1 to 20 ps at FF
(31 to 51 at SS), as the plan's SRAM clocks section records.
