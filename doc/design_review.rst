Design review
=============

Before design work the plan was read against the requirements in three
passes, covering ordinary operation, limits, errors and mode changes, and the
budgets. Each pass worked concrete cases through the plan, and eight faults
were shown (rows 1 to 8). A second reading of the plan added four cases (rows
9 to 12), and each of them held. The plan was fixed for all twelve, and the
fixes stand in the block specification and the interface specification.

The last column names what covers each row. A ``+test=`` name is a run of the
testbench, the pipeline and message models run with ``make model``, and the
flow runs keep their records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Records go to one bank in a run of cycles, for example fills on one
       order. Each owes a write a few cycles after issue, reads win the SRAM,
       and a busy flag from the write buffer reaches the arbiter too late. A
       third write meets a full two-entry buffer, and an insert or fill is
       lost without a flag.
     - high
     - Three write credits per bank at the arbiter, taken at issue and
       returned when the write drains or U0 writes nothing. The buffer holds
       three writes against a 9-cycle loop, and the forwarding history keeps
       the writes of the last six U0 cycles.
     - Pipeline model (same-bank burst, and the history depth).
       ``+test=hazards`` (fill burst on one order, new orders and fills to one
       bank). ``+test=workload`` (no wait for a credit).
   * - 2
     - Reports 5 and 4 of one order issue back to back. With the lookup made
       inside U0, report 5 is not yet parked when report 4 applies and looks
       for sequence 5. Nothing looks again, so report 5 and all later ones
       expire. A report one cycle ahead of its new order, a report that parks
       as its predecessor's replay applies, and the full check with one entry
       free fail the same way.
     - high
     - U0 registers both the insert and the lookup, and an insert is stored
       at the edge at which the next record's lookup is presented. The full
       check also counts the insert not yet stored.
     - Pipeline model (the three cases). ``+test=hazards`` (swapped pair,
       report one cycle ahead of its order, report parking as its
       predecessor replays).
   * - 3
     - ``rst_ctl_n`` pulses while an exposure readback is in the pipeline.
       Both halves of the handshake look idle, and the old result answers
       the next access with OKAY and the wrong data.
     - high
     - The core half marks the request abandoned, lets its slot retire, drops
       the result and holds ``busy`` until then. The control half raises no
       request while ``busy`` is high.
     - ``+test=control_reset`` (reset between a readback's issue and its
       return, then at once a read of another address).
   * - 4
     - ``delta_ready`` stays low until the output credits run out. A parked
       report whose lookup hit waits for a credit, reaches the age limit and
       expires too, so it leaves twice, or its entry is reused and the fill
       is lost.
     - high
     - A hit stops the entry's age and keeps it out of the expiry search.
       The entry is freed when its replay issues, and an expired replay
       passes I1 and takes a credit like any record.
     - ``+test=backpressure`` (long backpressure with a replay pending and a
       short ``PARK_AGE``). Pipeline model.
   * - 5
     - ``rst_n`` falls while a record is offered. The registered ready is
       still high in the first reset cycle, so the record is taken at the
       edge that clears the skid buffer, and lost. The AXI ready outputs do
       the same under ``rst_ctl_n``, and the accepted request never gets a
       response.
     - medium
     - Each ready output is gated by its own reset input. ``rst_n`` has a
       350 ps budget so that the outputs keep their 500 ps. ``delta_valid``
       was gated too at first, but ``rst_n`` could not reach its pin in time
       (run ``place-2``), and a word offered as ``rst_n`` falls is complete,
       so it is left ungated.
     - ``+test=core_reset`` and ``+test=control_reset`` (each reset with
       valid high on every input, and an access in the first cycle after
       it). Port budgets in sign-off timing.
   * - 6
     - A way's clock pin is at the top of the macro, 84 um up a channel with
       no cells. An unbuffered M5 leaf from the mouth gives about 130 ps of
       slew against the 60 ps limit, on all 16 ways.
     - high
     - Each way gets its own buffer at the mouth. The M7 leaf could not be
       forced on one net, and the first tree left 163 to 165 ps at TT (run
       ``cts-1``), so the ways now stand upside down (R180 and MX) with the
       clock pin 0.4 um from the mouth buffer. The mouth buffers hang on
       drivers of their own beside the leaf drivers, so that no leaf net
       carries them (run ``cts-3``).
     - Clock tree run record (slew at every SRAM and register-file clock
       pin) and sign-off's ``clocks`` check.
   * - 7
     - The core is sized from the first synthesis, whose plain flops have
       about 800 um2 less area than the scan flops. The 2:1 outline then
       comes out narrower than the macro row at the smallest accepted
       ``PARK_ENTRIES``, so an accepted size has no legal floorplan.
     - high
     - Utilization is measured as the placement check measures it, on the
       scan-mapped netlist with taps. Pairs abut back to back with 9 um
       channels, and the sizing script fails when the core is narrower than
       the row. Utilization is never changed to make room.
     - Floorplan sizing check and its run record. Since the outline was
       fixed at the RTL freeze, the floorplan fails above 60% starting
       utilization, and CI gives it a netlist with every cell twice.
   * - 8
     - An 8 um channel mouth has about 385 usable tracks on M3, M5 and M7,
       while a pair has 256 read data nets and about 140 request nets.
       Global routing overflows at all eight mouths.
     - high
     - Only the read data use the mouth. Address, write data and enables run
       north over the pair and turn into the channel on M6 at their pin rows.
       M5 straps stay out of the channels. M6 and M7 straps cross them at
       10.8 um since the grid was redrawn for the SRAMs' current (run
       ``ir-2``), and global route still has no overflow (run
       ``release-2``).
     - Global route run record (congestion map at the mouths).
   * - 9
     - One lost report blocks its order until a core reset. The order
       expects 4 and report 5 overflows. Report 4 applies, then reports 6
       and 7 and the cancel acknowledgment all lie ahead of the expected
       sequence, park and expire. The reserve is never released and the way
       stays taken.
     - high
     - An expiry replays the lowest parked sequence of the expired report's
       key. With its order open and the sequence above the expected one, it
       applies with code 1 and the expected sequence moves past it, so the
       later reports replay. A lost last report still leaves its order open,
       and its code 7 word names the key and sequence.
     - ``+test=overflow_expiry`` (this case, and a stale report for an
       unknown order). Message model (lowest pick, no deadlock).
   * - 10
     - A buy order of 100 at 10 is replaced down to 50, leaving 500 reserved,
       and a partial fill of 80 that the exchange made earlier then arrives.
       Dropping it leaves filled notional 800 short and stalls the sequence.
       Applying the planned product releases 800 from 500 and wraps the open
       quantity.
     - high
     - An overfill is applied with code 2. It releases the order price times
       the smaller of fill and open quantity, adds the whole fill to filled
       notional, closes the order and advances the sequence.
     - ``+test=exposure`` (500 released, 800 filled, order closed). Message
       model (exposure totals).
   * - 11
     - The exchange refuses a cancel of an order of 100 at 10, and the single
       reject action releases 1,000 from an order that can still fill. A
       refused replace to 200 releases 2,000 where 1,000 should stay, and the
       entry no longer holds the old price and quantity.
     - high
     - A reject names the refused request. A refused cancel releases nothing
       and reopens the order. A refused replace carries the surviving price
       and open quantity and is applied as a replace to them.
     - ``+test=exposure`` (refused cancel, refused replace).
       ``+test=random`` (rejects of each kind).
   * - 12
     - Reserved notional is 0x0_FFFF_FFFF when software reads the low word.
       A new order adds 1 before it reads the high word, and software
       assembles 0x1_FFFF_FFFF. Readbacks while traffic is idle never show
       it.
     - medium
     - A low-word read takes all 64 bits from one control slot, and a
       high-word read returns the upper half of that copy. The interface
       specification gives the read order.
     - ``+test=axi`` (readback while traffic runs, and each total read must
       be one that existed).

Clock tree review
-----------------

The clock structure of release 1.2 (plan, Tree plan, Causes of skew,
Latency balance, SRAM clocks and ``clk_ctl``) was reviewed before the
closing run, from the requirements and the changed plan alone. The review
worked the gated groups, the ``clk_ctl`` balance and its crossings, the
SRAM clock pins, scan shift with its lockup latches and the port budgets'
reference register through the plan, and showed twelve faults (rows 13 to
24). Rows 13 to 17 are margins that the plan cannot settle on paper, and
each is covered by a measurement of the closing run. Rows 18 to 24 were
fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - A mouth driver hung three levels up gave the ways 35 to 55 ps of
       lead at SS but only 3 to 22 ps at FF. Two more levels add about
       12 ps each at FF, so five levels may fall short of 50 ps at FF,
       and a way short of its lead takes hold cells at its address pins,
       where one delay cell on a long wire took 209 ps at SS in
       ``groute-4``.
     - high
     - The drivers hang two levels up, not five (five left the ways late
       in trial ``tree-G``), with an aim of 30 ps at FF. The plan derives
       the hold cells from the lead that each way gets, not from the aim,
       and the lead is measured per way at SS, TT and FF.
     - Run ``release-6``: ``scripts/clock_groups.tcl`` (each way against
       the registers), ``scripts/hold_buffers.tcl`` (cells by SRAM pin),
       sign-off ``slack`` at SS.
   * - 14
     - A register file's write data carried the worst setup path at SS
       (2.7 ps). Its launching leaf and the register file are separate
       groups, each balanced to within the tolerance, so the path can
       lose a few ps of setup to the balance.
     - medium
     - Setup is repaired after the tree on the balanced clocks, so the
       balance's few ps are mended with the path. The register files
       keep the registers' arrival and get no lead.
     - Run ``release-6``: sign-off ``slack`` at SS; worst path per mode
       and corner in the run record.
   * - 15
     - ``clk_ctl`` is balanced at SS. The ``clk`` tree carries more wire,
       so ``clk_ctl`` arrives early at TT and FF, and a ``clk_ctl`` to
       ``clk`` link loses hold there; with the derate on the two unshared
       trees the review's sum gave -35 ps at FF before repair.
     - medium
     - Balanced at FF from release 1.2 on, since balanced at SS it came
       24 ps early at FF in trial ``tree-G``. It then comes late at SS,
       where the crossings from ``clk_ctl`` to ``clk`` have setup to
       spare. The plan states the parting (plan, ``clk_ctl``).
     - Run ``release-8``: ``clk_ctl`` registers at 249.2 ps against
       237.4 ps for ``clk`` at FF (``scripts/clock_report``); sign-off
       ``slack`` met at SS, TT and FF in both modes.
   * - 16
     - A scan link between a gated and an ungated cluster shares only
       the root, so the 5% derate on both unshared paths (about 20 ps at
       FF) eats most of its hold. The chain order is taken at FF, and the
       output word leaves come 21 ps early at SS only, so a link can
       launch early at SS.
     - medium
     - Hold cells at SI pins are counted at each stage and set against
       the release 1.1 count, and the ECO mends what extraction shows.
     - Run ``release-6``: ``scripts/hold_buffers.tcl`` (flop SI class);
       sign-off ``slack`` in both modes.
   * - 17
     - The balance works on placement estimates, and clock arrivals move
       by up to 50 ps between global route and extraction, unevenly by
       region, so groups balanced to 2 ps may part after routing.
     - medium
     - The skew and the way lead are measured again on the final
       database with extracted parasitics. A trim of the balance on the
       routed database is left open.
     - Run ``release-6``: ``scripts/clock_groups.tcl`` with the final
       SPEF.
   * - 18
     - With a tolerance past the aim, a padded group can become the
       latest, and if the aim followed the latest group each round could
       raise the insertion delay.
     - low
     - The aims are fixed from the first timing (plan, Latency balance).
     - The balance's log gives the aims of every round.
   * - 19
     - The plan did not say whether the ``clk_ctl`` balance and the second
       scan stitch run before or after the latency balance. Before it,
       ``clk_ctl`` would end about 40 ps early and the chain order would
       be reversed on padded clusters.
     - low
     - Both run after it, and the ``clk_ctl`` buffers are LVT ``BUFx4``
       (plan, Tree plan and ``clk_ctl``).
     - The tree stage's log, in order.
   * - 20
     - The reference register of the ``clk_ctl`` ports was not named. Counted
       from the ``clk`` mean, an AXI output would lose the ``clk_ctl``
       tree's lead at FF.
     - low
     - Each port counts from the register nearest its own clock's mean
       (plan, Port budgets).
     - ``constraints/func.sdc``; the route stage's log names both
       registers.
   * - 21
     - The Hold section said that the scan link's launch clock moved less
       than its capture clock from global route to extraction, which
       would be a gain, not the 34 ps loss it reports.
     - low
     - Corrected: the launch clock and data came 84 ps earlier and the
       capture clock 50 ps.
     - Run record ``groute-4``.
   * - 22
     - In shift mode both ports carry the same test clock, so ``clk_ctl``
       does fall with ``clk``, against the plan's wording.
     - low
     - The latch opens on a falling ``clk`` edge, which no rising
       ``clk_ctl`` edge meets.
     - ``scripts/scan_shift``; sign-off ``slack`` in mode ``shift``.
   * - 23
     - The balance needs a lead at TT for the ways, and the plan gave
       none.
     - low
     - 65 ps at TT (plan, SRAM clocks).
     - ``flow/cts.tcl``.
   * - 24
     - "Fine pad" was used without a definition.
     - low
     - Coarse pads are RVT ``BUFx2`` and fine pads SLVT ``BUFx2`` (plan,
       Latency balance).
     - None needed.
