Integration of the drop-copy reconciliation engine
==================================================

``dcr_engine`` is delivered as one flat hard block on the seven-layer stack
(M1 to M7). The gateway chip places four of them, one per exchange
connectivity group, each with its south edge against the message router.
This page gives what the chip needs to place, connect, clock, reset, time and
test the block. What is seen at the ports is specified in *Interface of the
drop-copy reconciliation engine*, and how the block is built in *Drop-copy
reconciliation engine*.

Every figure names the run that made it. The views and figures of
release 1.3 come from run ``release-10``, a ``make signoff`` from a clean
clone of commit ef61c99. Release 1.3 keeps the die, pins, ports and
clock structure of release 1.2. Its RTL (5eaaf3c) mends three faults of
the parking buffer, which change nothing at the ports but what the
interface specification states, and its M7 supply straps now run to the
north and south edges. The block is not signed off: the static IR drop,
fed where the chip can join the straps, misses its limit (see Supply pins
and IR drop).

Outline
-------

The die is 361.26 x 180.63 um and will not change. It is the 2:1 rectangle
that a starting utilization of 52% gives for the frozen netlist (RTL
a841575, ``PARK_ENTRIES`` at 8, run ``place-3``), with the core inset by
2.16 um on each side (356.94 x 176.31 um). The sizing is derived in the
specification, Floorplan. Later runs only rebuild what is inside the
outline.

The 16 order-table SRAMs stand in a row along the north edge, and the logic and
the four exposure register files fill the southern 88 um. The abstract blocks
M1 to M7 from (0, 0) to (359.1, 180.63), so the chip routes nothing across the
block, and the stack has no layer above M7. The GDS holds the SRAMs as empty
cells, since the kit's ``fakeram_256x128`` and ``fakeregfile_128x64`` have no
layout.

Signal pins
-----------

Signal pins stand on two edges only. Coordinates are pin centres in um from
the lower left corner of the die (run ``release-10``, read from the abstract,
whose pins match the final database).

=====  =====  ================  ========  =====  =========================
Edge   Layer  Pin (w x h, um)   Pitch     Pins   Span (centres)
=====  =====  ================  ========  =====  =========================
south  M5     0.024 x 0.288     0.864 um  390    x 4.476 to 356.796
west   M4     0.288 x 0.024     0.48 um   145    y 4.140 to 73.260
=====  =====  ================  ========  =====  =========================

The south edge carries the three streams in the message router's order, LSB
westmost. Each group of 130 pins is centred in its third of the edge, so the
groups are 8.976 um apart.

=========================  ====  ==================
South edge, west to east   Dir   x (um)
=========================  ====  ==================
``order_data[0..127]``     in    4.476 to 114.204
``order_valid``            in    115.068
``order_ready``            out   115.932
``report_data[0..127]``    in    124.908 to 234.636
``report_valid``           in    235.500
``report_ready``           out   236.364
``delta_data[0..127]``     out   245.340 to 355.068
``delta_valid``            out   355.932
``delta_ready``            in    356.796
=========================  ====  ==================

The west edge carries the clocks, resets, AXI4-Lite and scan in its lower
half. ``rst_n`` is the southmost pin, because it has the shortest budget and
gates the stream ready outputs on the south edge. Buses run LSB first.

=========================  ====  ================
West edge, south to north  Dir   y (um)
=========================  ====  ================
``rst_n``                  in    4.140
``clk``                    in    4.620
``clk_ctl``                in    5.100
``rst_ctl_n``              in    5.580
``axi_awready``            out   6.060
``axi_wready``             out   6.540
``axi_arready``            out   7.020
``axi_awaddr[0..12]``      in    7.500 to 13.260
``axi_awvalid``            in    13.740
``axi_wdata[0..31]``       in    14.220 to 29.100
``axi_wstrb[0..3]``        in    29.580 to 31.020
``axi_wvalid``             in    31.500
``axi_bresp[0..1]``        out   31.980 to 32.460
``axi_bvalid``             out   32.940
``axi_bready``             in    33.420
``axi_araddr[0..12]``      in    33.900 to 39.660
``axi_arvalid``            in    40.140
``axi_rdata[0..31]``       out   40.620 to 55.500
``axi_rresp[0..1]``        out   55.980 to 56.460
``axi_rvalid``             out   56.940
``axi_rready``             in    57.420
``scan_en``                in    57.900
``scan_in[0..15]``         in    58.380 to 65.580
``scan_out[0..15]``        out   66.060 to 73.260
=========================  ====  ================

Supply pins and IR drop
-----------------------

``VDD`` and ``VSS`` are the block's M7 grid straps, brought out as pins.
Each rail has 33 straps, 0.288 um wide, running north-south over the whole
die from y = 0 to 180.63 um at a pitch of 10.8 um. ``VDD`` lies at
x = 6.4 + k x 10.8 um (k = 0 to 32, left edges), and each ``VSS`` strap lies
0.384 um west of its ``VDD`` strap. The pitch is set so that every SRAM,
the 8.36 um register files included, has a pair of straps over it
(specification, Power grid).

The stack has nothing above M7, and the abstract blocks M1 to M7 over the
whole block, so the chip can join a strap only at its ends, where it meets
the north and the south edge. The south edge abuts the message router, so
the south ends are reached only through a grid that crosses that edge,
such as the router's own straps on the same x positions.

The limit is 3% of the 0.7 V supply, 21 mV, on each rail, and the block's
drop and the chip grid's drop add. Sign-off's ``ir`` check (static, on the
workload's power at TT) feeds each rail at the two ends of each of its
straps, 66 points, held at the supply. Its figure is the block's drop from
the strap ends to the cells and macros, and leaves out the chip's drop to
those points.

==========================================  ================  ================  =========
Figure                                      ``VDD``           ``VSS``           Run
==========================================  ================  ================  =========
limit, shared with the chip                 21 mV (3%)        21 mV (3%)
block, fed at both ends of every strap      179 mV (25.6%)    169 mV (24.1%)    release-9
block, fed at the north ends only           277 mV (39.5%)    258 mV (36.9%)    ir-3
block, every point of the M7 pins held      13.7 mV (1.95%)   15.8 mV (2.26%)   ir-3
==========================================  ================  ================  =========

The block misses the limit by far. Its current, about 207 mA a rail, has
to run up to 90 um along the straps to reach an end, and the drop along a
strap grows with the square of the length between feeds. The grids tried
in run ``ir-3`` show that no grid on M1 to M7 meets 3% with feeds at the
strap ends alone: M7 straps of the widest legal width, twice as many, gave
9.3%, and M7 given almost wholly to the grid with M5 straps of 0.984 um
gave 3.04% for the block alone. To meet the limit the block needs supply
feeds along every strap at most about 30 um apart, from a supply layer
above M7 such as a bump or redistribution layer, which the seven-layer
stack removes. The last row shows what the block's grid itself adds once
the straps are fed along their length. This stays open in the block's
sign-off.

The block drew 144.6 mW at TT on the workload (run ``release-9``), about
207 mA a rail, of which about 117 mW is taken by the SRAMs and register
files. The worst nodes are at the register files, at (231.8, 67.0) um for
``VDD`` and (256.9, 66.6) um for ``VSS``. The macro power rests on the
kit's typical-only SRAM views and is an estimate, and so is every drop
above.

Clocks
------

``clk`` is the 900 MHz core clock (1,111 ps). ``clk_ctl`` is the 450 MHz
control clock (2,222 ps), an edge-aligned divide-by-two of ``clk`` from the
chip clock unit (the specification, Clocks): every rising edge of
``clk_ctl`` coincides with a rising edge of ``clk`` at the block's pins. The
block has no divider and no synchronizer, and the two clocks are timed together
with their edges aligned at the pins. In shift mode both pins carry the
same 200 MHz test clock, so the clock unit must then pass the test clock to
``clk_ctl`` undivided.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the arrival of the rising edge from the clock pin to the
clock pins of the registers (11,735 on ``clk`` with the five lockup
latches, 100 on ``clk_ctl``), of the 16 order-table ways and of the four
register files (write and read clock), on the final database of run
``release-10`` with its extracted parasitics and the functional constraints,
one corner's Liberty a session. Each value lies midway between the early and
late arrival under the 5% derates.

======  ===========  ==============  ========  =========  ========
Corner  Clock        Sinks           Min (ps)  Mean (ps)  Max (ps)
======  ===========  ==============  ========  =========  ========
SS      ``clk``      registers       339.5     361.5      384.1
SS      ``clk``      ways            308.2     320.9      330.2
SS      ``clk``      register files  368.0     373.5      379.5
SS      ``clk_ctl``  registers       407.7     410.8      415.2
TT      ``clk``      registers       263.2     277.0      297.4
TT      ``clk``      ways            240.2     251.3      261.1
TT      ``clk``      register files  279.5     283.6      289.1
TT      ``clk_ctl``  registers       300.7     303.2      306.5
FF      ``clk``      registers       217.9     229.8      247.5
FF      ``clk``      ways            202.7     212.9      223.2
FF      ``clk``      register files  230.5     233.5      238.7
FF      ``clk_ctl``  registers       238.5     240.7      243.3
======  ===========  ==============  ========  =========  ========

When the chip balances its clock trees, each clock pin of the block is a sink
whose insertion delay is the mean register arrival of its clock. The port
budgets below count from that mean, so they hold when the registers next to the
block are clocked at the same time as the block's mean register. The Liberty
views fold the insertion delay into their arcs, and a chip timed with them
needs no separate latency.

Skew between the clocks
~~~~~~~~~~~~~~~~~~~~~~~

Inside the block the ``clk_ctl`` tree is delayed at its root to the mean of
the ``clk`` registers at FF (specification, ``clk_ctl``). Its mean still
comes 11 ps after the ``clk`` mean at FF and 49 ps after it at SS, and that
is timed like any skew. What the chip adds between the two pins comes out of
the slack of the paths that cross between the clocks. A ``clk_ctl`` edge
that comes late takes from the hold slack of the paths from ``clk`` to
``clk_ctl``, and one that comes early from the hold slack of the paths back.

======  =========================  =========================  =========
Corner  ``clk`` to ``clk_ctl``     ``clk_ctl`` to ``clk``     Run
        setup / hold slack         setup / hold slack
======  =========================  =========================  =========
SS      283.8 / 24.0 ps            159.4 / 107.3 ps           release-10
TT      347.5 / 17.3 ps            343.6 / 55.6 ps            release-10
FF      381.2 / 18.3 ps            411.3 / 22.5 ps            release-10
======  =========================  =========================  =========

The chip clock unit must therefore deliver the ``clk_ctl`` edge at most
17.3 ps after and at most 22.5 ps before the ``clk`` edge at the block's
pins, at every corner, and at most 159.4 ps after it for setup at SS (run
``release-10``). The window comes on top of the 8 ps of hold uncertainty
that the constraints already take. Its late side is far narrower than in
release 1.1, because the ``clk_ctl`` registers now come after the ``clk``
registers at every corner and the paths from ``clk`` to ``clk_ctl`` start
with little hold slack.
The skew that shift mode allows was not measured. There, the lockup latches
give a bit half a test period to pass from the ``clk`` flops to the
``clk_ctl`` flops.

Resets
------

Both resets are active low and synchronous to their own clock, and the block
has no reset synchronizer. The chip must drive each from a register on the
same clock, both when it asserts and when it releases the reset. Either reset
can be asserted alone, at any time and in mid-traffic.

=============  ===========  ========  ==========================================
Reset          Clock        Input     Alone, it
=============  ===========  ========  ==========================================
``rst_n``      ``clk``      350 ps    empties the pipeline, the output FIFO and
                                      the parking buffer, clears the counters,
                                      sets ``PARK_AGE`` to 1,024 and sweeps both
                                      tables for 256 cycles after it rises. The
                                      AXI4-Lite slave keeps running and answers
                                      an access that needs the core with SLVERR.
``rst_ctl_n``  ``clk_ctl``  1,000 ps  clears the AXI4-Lite slave and the
                                      high-word copy. The core keeps its
                                      configuration, counters and records, and
                                      an access cut off gets no response.
=============  ===========  ========  ==========================================

No port takes a transfer while the logic behind it is in reset. With
``rst_n`` low, ``order_ready`` and ``report_ready`` are low from the first
cycle until the sweep ends, within 260 cycles after ``rst_n`` rises, and
``delta_valid`` is low from the first edge. A word offered in the cycle in
which ``rst_n`` falls was complete and may still be taken. With
``rst_ctl_n`` low, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are
low, and ``axi_bvalid`` and ``axi_rvalid`` are low from the first
``clk_ctl`` edge. The details are in the interface specification, Resets.

The ready outputs are gated by their own reset inside the block, so each
reset has a combinational path to them. That is why ``rst_n`` must arrive
within 350 ps after ``clk``: with 500 ps for the outputs and 33 ps of
uncertainty, 228 ps remain for the route from the west edge to
``report_ready``. For ``rst_ctl_n`` the same sum leaves 189 ps to the AXI
ready outputs. The Liberty views carry these as combinational arcs. In run
``release-10`` every reset path to a ready output met setup at SS, where
the block's worst setup slack was +18.6 ps (``runs/release-10-paths.txt``).

Port budgets
------------

Input delays are the latest time after the clock edge at which the chip may
change an input, and output delays the time that the chip keeps for itself
before the next edge. Both count from the block's mean register arrival of
the named clock (see Insertion delay), and every minimum delay is 0. Inputs
are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF load.
The constraints and sign-off's port entries give the same figures.

=================================  ===  ===========  ===========  ===========
Ports                              Dir  Clock        func (ps)    shift (ps)
=================================  ===  ===========  ===========  ===========
``order_data``, ``order_valid``    in   ``clk``      445          445
``order_ready``                    out  ``clk``      500          500
``report_data``, ``report_valid``  in   ``clk``      555          555
``report_ready``                   out  ``clk``      500          500
``delta_ready``                    in   ``clk``      555          555
``delta_data``, ``delta_valid``    out  ``clk``      500          500
``rst_n``                          in   ``clk``      350          350
``axi_*``                          in   ``clk_ctl``  1,000        1,000
``axi_*``                          out  ``clk_ctl``  1,000        1,000
``rst_ctl_n``                      in   ``clk_ctl``  1,000        1,000
``scan_in``                        in   ``clk``      555          2,500
``scan_en``                        in   ``clk``      0            2,500
``scan_out``                       out  ``clk``      500          2,500
=================================  ===  ===========  ===========  ===========

In ``func`` the clocks run at 1,111 and 2,222 ps and ``scan_en`` is held
low. In ``shift`` both clocks are the 5,000 ps test clock, and the stream
and AXI ports keep their functional budgets, since the paths of the
neighbouring blocks do not scale with the test clock. In run ``release-10``
every path met setup and hold at SS, TT and FF in both modes, and the port
registers lay within 25.6 ps of the mean arrival of ``clk`` at SS (55.6 ps
allowed) and within 3.6 ps of that of ``clk_ctl`` (111.1 ps allowed).

Scan
----

Every flop is a scan flop, in 16 chains balanced to within one flop. Chain n
runs from ``scan_in[n]`` to ``scan_out[n]``, through one buffer at each port
(``BUFx2``, or ``BUFx3`` and ``BUFx4`` at six ``scan_in`` ports). The chains
hold 11,830 flops (11,730 on ``clk`` and 100 on ``clk_ctl``), 739 or 740
each (run ``release-10``). Each chain takes one of 16 tiles of the core and
runs through its leaf clusters from the latest-clocked to the earliest
(specification, Test), so the order of the flops in a chain follows the tree
and not the hierarchy. The final netlist gives the order.

Five lockup latches (``scan_lockup0`` to ``scan_lockup4``, ``DLLx1`` on
``clk``) stand where five chains pass from the ``clk`` flops to the
``clk_ctl`` flops, which come last in their chain (run ``release-10``). A
latch is open while ``clk`` is low, so the bit reaches the ``clk_ctl`` side
half a cycle late and the skew between the trees cannot race it.

In shift mode ``scan_en`` is 1 and both clock pins carry the 200 MHz test
clock, so a load of 740 bits takes 3.7 us. The ``SDFH`` flops pass data on
QN, so the data inverts at every flop: a chain of 739 returns its input
inverted and a chain of 740 returns it true. No tester figure is given for
the scan ports, so half of the 5,000 ps period goes outside the block at
each end (2,500 ps on ``scan_en``, ``scan_in`` and ``scan_out``). In
functional mode ``scan_en`` must be low. It changes only between shift and
capture, and its budget of 0 ps gives the whole ``clk`` cycle to its tree,
which reaches every flop and clock gate. Capture is not constrained as a
mode of its own and is covered by ``func`` at up to 900 MHz.

In run ``release-10`` shift setup had +1,966 ps at SS, and the scan shift
simulation of the final netlist passed every chain.

Hand-off files
--------------

``make views`` builds every file in ``build/views/`` from the final database
of ``make finish``. Each Liberty view is written in an OpenROAD session with
only that corner's libraries loaded.

========================  ====================================================
File                      Contents
========================  ====================================================
``dcr_engine.gds``        layout, with the SRAMs as empty cells
``dcr_engine.lef``        abstract: signal pins, M7 supply pins, M1 to M7
                          blocked
``dcr_engine_SS.lib``     timing model at SS, 0.63 V, 100 C
``dcr_engine_TT.lib``     timing model at TT
``dcr_engine_FF.lib``     timing model at FF
``dcr_engine.spef``       parasitics of the routed block
``dcr_engine.v``          final netlist, scan stitched, without fillers and
                          taps
``dcr_engine_func.sdc``   functional constraints, stand-alone
``dcr_engine_shift.sdc``  shift constraints, stand-alone
``stack.tcl``             derives the seven-layer technology and RC data from
                          the installed kit (``tclsh stack.tcl DIR``)
========================  ====================================================

The Liberty views are written without the input drivers, which the timing
model would otherwise count into every arc. Inputs that drive no load in the
netlist (``order_data[127:100]``, ``report_data[127:110]`` and 22 AXI
inputs) have no setup or hold check in them. In run ``release-10`` the views
were read back against the final database and passed all 18 checks, and each
SDC read alone on the netlist and SPEF gave the same worst slacks at SS as
the session that wrote it. The SRAM views of the kit are typical-only, so
every timing figure through an SRAM, in the block and in these views, is an
estimate.

Open items
----------

Release 1.3 is not signed off. In run ``release-10`` sign-off's verdict
was SIGNOFF OPEN: 27 checks passed, ``ir`` is open in ``signoff/pending``,
and frozen, antenna, rebuilt, levels, faults and record did not apply.
Setup is met at SS, TT and FF in both modes with at least +18.6, +74.7 and
+99.1 ps, and hold with at least +24.0, +8.8 and +3.2 ps.

=================  =============================  ===========================
Item               Figure                         What it moves for the chip
=================  =============================  ===========================
static IR drop     25.6% on VDD, 24.1% on VSS,    the chip must feed every M7
                   fed at the strap ends (run     strap along its length, at
                   ``release-10``)                most about 30 um apart
clock skew         44.6 / 34.3 / 29.6 ps at SS /  nothing outside the block;
                   TT / FF over 11,735 registers  hold inside is met by
                   against the plan's 35 / 25 /   repair
                   20 ps (run ``release-10``)
=================  =============================  ===========================
