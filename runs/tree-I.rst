tree-I and tree-J: the port registers' groups led
==================================================

Two trials of the tree stage and global route on release-8's placement
and scan stages (commit e315773 with the changes below, uncommitted
working copies), each in its own build folder: ``tree-I`` at 8 threads,
``tree-J`` at 3 (a trial, not repeated at the release's count). They try
the idea that release-8 left untried for the flop hold-cell target
(*Drop-copy reconciliation engine*, Hold cells by what they protect):
lead the leaf groups of the registers that capture from ``clk`` input
ports, so that their paths from the ports hold without a cell.

What changed against release-8:

* ``flow/cts.tcl`` lists the registers within 40 ps of hold at FF on a
  path from a ``clk`` input port (``order_*``, ``report_*``,
  ``delta_ready``, ``scan_in*``) before the balance: 517 registers in 106
  leaf groups. ``flow/clock_balance.tcl`` aims those groups lower than the
  latest group by a lead per corner, as it does for the ways.
* ``tree-I``: a lead of 26 / 18 / 14 ps at SS / TT / FF, one coarse pad.
* ``tree-J``: a lead of 7 / 3 / 7 ps, where the registers' mean lay below
  the aim at the tree stage of release-8 (7.4 / 3.3 / 7.6 ps).
* ``flow/groute.tcl`` in both: a hold margin of 5 ps rather than 8 for the
  flop endpoints, from release-8's step from global route to extraction
  (flop D: 5% of the 1,776 endpoints in the window at FF lost more than
  3.6 ps, the median 0.4; SI: 2.1 and 0.8 over 10,722), with the SRAM and
  port extras raised by 3 ps so that their margins stay at 23, 48 and
  18 ps.

The tree stage (the flow's own lines; ``hold_buffers`` is
``scripts/hold_buffers.tcl`` on the tree database)::

    release-8  cts: 606 clock pads
               cts: clk     SS insertion 405.0 ps (388.4 to 421.0), skew 32.6 ps over 11724 registers
               cts: clk     TT insertion 310.7 ps (301.6 to 320.9), skew 19.3 ps over 11724 registers
               cts: clk     FF insertion 258.0 ps (248.0 to 266.0), skew 18.0 ps over 11724 registers
               hold_buffers: flop_d 173 flop_si 18 sram_input 0 output_port 0 other 0 mixed 3 unexpected 0 total 194

    tree-I     cts: 517 registers within 40 ps of hold at FF on paths from clk input ports
               cts: 594 clock pads
               cts: clk     SS insertion 403.0 ps (375.8 to 419.5), skew 43.6 ps over 11724 registers
               cts: clk     TT insertion 309.3 ps (288.1 to 321.3), skew 33.2 ps over 11724 registers
               cts: clk     FF insertion 257.0 ps (238.8 to 267.0), skew 28.2 ps over 11724 registers
               hold_buffers: flop_d 76 flop_si 25 sram_input 14 output_port 0 other 0 mixed 3 unexpected 0 total 118

    tree-J     cts: 517 registers within 40 ps of hold at FF on paths from clk input ports
               cts: 687 clock pads
               cts: clk     SS insertion 404.3 ps (388.4 to 419.5), skew 31.1 ps over 11724 registers
               cts: clk     TT insertion 310.2 ps (300.2 to 321.3), skew 21.2 ps over 11724 registers
               cts: clk     FF insertion 257.7 ps (247.1 to 267.0), skew 19.9 ps over 11724 registers
               hold_buffers: flop_d 160 flop_si 21 sram_input 0 output_port 0 other 0 mixed 3 unexpected 0 total 184

Pins that miss hold at FF with every hold cell at zero delay on each tree
database, at margin 0 (``scripts/hold_need.tcl``, placement estimates):

=========  =================  ===============  ==============
Tree       paths from ports   flop SI          ways
=========  =================  ===============  ==============
release-8  172 (worst -25.4)  16 (worst -8.2)  0
tree-I     64 (worst -27.5)   21 (worst -8.1)  24
tree-J     152 (worst -26.5)  17 (worst -8.1)  0
=========  =================  ===============  ==============

Global route of both stopped on its overflow check::

    tree-I  route: global route overflow in 2 gcells
            route: global route: SS setup worst slack -56.9 ps, total negative slack -2768.2 ps
            route: global route: FF hold worst slack -13.8 ps, total negative slack -100.5 ps
            Error: groute.tcl, 132 route: global route overflows at 2 gcells, see 7_congestion.rpt
    tree-J  route: global route overflow in 2 gcells
            route: global route: SS setup worst slack -54.2 ps, total negative slack -2636.3 ps
            route: global route: FF hold worst slack -8.4 ps, total negative slack -94.4 ps
            Error: groute.tcl, 132 route: global route overflows at 2 gcells, see 7_congestion.rpt

against release-8's 0 gcells and -46.6 ps of SS setup before repair. The
overflow lies at y = 85.5 um, x = 226.9 to 232.0 um, horizontal, among
nets that include ``macro_clock_trunk_0``: the spot where trial
``tree-G`` overflowed too. So the hold margin of 5 ps was not measured at
global route.

Diagnosis. One coarse pad less put the port groups' flop D cells from 173
to 76, but these groups carry more wire than cells on their clock path,
so with the pad gone they fell below every other group at SS (375.8
against 388.4 ps) and TT while still inside the range at FF, and the skew
target broke at all three corners. The early port registers also launch
into the ways: 24 way pins then missed hold at FF. Aiming at the mean
kept the skew within the target (31.1 / 21.2 / 19.9 ps) and spared 13
cells. About 170 port paths therefore need a cell each in this tree, by
the derates' share of the insertion delay (plan, Hold cells by what they
protect), and the flop hold-cell target of 177 cannot be met together
with the skew target. Neither change was kept.
