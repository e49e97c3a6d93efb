Verification
============

The engine is tested at its ports by one self-checking testbench,
``dcr_tb`` (``tb/dcr_tb.sv``), against a transaction-level reference model,
``dcr_model`` (``tb/dcr_model.sv``). Both are written from the interface
specification, not from the RTL. The bench never looks inside the design, has
no DPI and writes no files, so the same runs serve on the RTL, the
synthesized netlist and the final netlist.

Reference model
---------------

The model holds the open-order table as the specification defines it: the
key hash onto eight banks of 256 sets of two ways, each open order with its
account, side, price, open quantity, next expected sequence and state. It
also holds the parking buffer of ``PARK_ENTRIES`` (8) reports, the replays
that a search has found, the four 64-bit exposure totals of every account,
the counters and ``PARK_AGE``. Applying one record gives its delta word and changes the state
exactly as the tables of the specification say, including the lower-code rule
where two codes apply.

The model applies records in the order in which the engine issued them, and
that order is only seen on the delta port. Between the two streams, and
between a stream and a replay, the specification leaves the order free, and
a delta word carries no key when it is applied. So each word is matched
against every record that could have produced it:

* the next order event of the order stream;
* the next report of the report stream, after the reports ahead of it that
  the model would park, since a parked report gives no word;
* each replay that a lookup has found;
* for each key in the parking buffer, an expiry of its lowest sequence, once
  ``PARK_AGE`` cycles have passed since its oldest report was taken.

The record whose predicted word equals the observed word is applied, and the
run fails when none does. The random traffic is built so that at most one
candidate can match. A record of an order is only offered once every earlier
record of that order has been answered, and every fill has its own price.
In the first phase of a random run no more than six parking entries are
spoken for at a time, so the buffer never fills by accident. A second,
crowded phase lets the buffer fill past its size, and ends some batches
with a fill or cancel acknowledgment that removes the order, so that its
replays park again.

Three counters depend on timing that the specification leaves open. When a report of an order is taken
while a record of the same order from the other stream or a replay is still
in flight, it may park and replay in the engine where the model applied it
at once. The counter check then requires ``PARKED`` minus ``REPLAYS`` to be
exact and neither to be below the model. When a report is found by a lookup
after it had already waited ``PARK_AGE`` cycles, following an expiry of the
same order, it may have expired on its own, and ``EXPIRED`` is checked as a
range. In both cases the check prints a note, and the model takes the values
read, so that the next check is exact again.

Testbench
---------

``clk`` runs at ``+period_ns`` (1.111 ns) and ``clk_ctl`` at twice that
period, rising on every other rising edge of ``clk``. Every input is driven
at a falling edge of ``clk``, and every output is sampled a tenth of a period
before a rising edge, so no input changes at an edge that samples it. The
stream drivers never let valid depend on ready and hold a record until it is
taken. The delta sink drives ``delta_ready`` high, at random, or low for long
stretches. The AXI4-Lite master offers one access at a time, or a read and a
write together, and can slow ``axi_rready`` and ``axi_bready``.

These checks hold in every cycle of every run:

* no ready output is high in a cycle in which its own reset input is low,
  and ``delta_valid`` is low after every edge at which ``rst_n`` is low (a
  word offered in the cycle in which ``rst_n`` falls may still be taken, and
  is checked like any other);
* ``order_ready``, ``report_ready`` and ``delta_valid`` stay low for 256
  cycles after ``rst_n`` rises;
* a delta word, a read response and a write response stay unchanged until
  taken;
* no AXI response arrives without an access in progress, and none is valid
  after a ``clk_ctl`` edge with ``rst_ctl_n`` low;
* a read that completes with SLVERR returns 0.

At the end of each run the bench waits until the streams are empty and no
word or replay is owed, then reads back every exposure total of every
account that was touched (low word, then high word) and compares it with the
model, and reads every counter, ``STATUS`` with its parked count, and
``PARK_AGE``. Totals that were read while records flowed must equal a value
that the total held at or after the time of the read. A watchdog stops a run
after 400,000 cycles, and every AXI access and every drain has its own
limit. A run ends with ``BENCH PASS``, or prints ``BENCH FAIL`` with the
reason and the cycle and stops with ``$fatal``. ``+trace`` prints every
record taken and every word with the record that the model matched.

Runs
----

``signoff run signoff/dcr_engine.toml --only bench`` builds the bench with
Verilator and runs the twelve entries of ``design.json``. The rows of the
design review are those of the review table in the design review document.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Run
     - What it checks
     - Review rows
   * - ``+test=workload``
     - 768 new orders, then both streams offered every cycle with
       ``delta_ready`` high: replaces on the even banks and in-sequence
       partial fills on the odd banks, so each group of eight records covers
       the eight banks once. Records taken over a 10,000-cycle window must be
       one a cycle. Eight probes on an idle engine, one record each, measure
       the cycles from the accepting edge to the first edge with
       ``delta_valid`` high, which must be 11 at most. It also gives the
       activity for power between ``steady_start_ns`` and
       ``steady_end_ns``.
     - 1
   * - ``+test=random +seed=1`` and ``+seed=2``
     - About 10,000 records of random traffic on 16 accounts: new orders,
       cancels, replaces, fills (exact, short and over), partial fills,
       cancel acknowledgments, rejects of each request and of none,
       duplicates, duplicate keys, unknown orders, bad kinds, batches of
       reports out of sequence, reports whose predecessor is lost, reports of
       unknown orders, with random offer rates and ``delta_ready``, and
       ``PARK_AGE`` 400. Exposure totals are read while records flow. Seed 2
       crowds the orders into two banks of 16 sets, so that records meet in
       one set and one bank most of the time. A crowded phase follows, in
       which the buffer overflows and replays park again.
     - 2, 9, 11
   * - ``+test=core_reset``
     - Three times ``rst_n`` falls in mid-traffic while ``rst_ctl_n`` stays
       high. The first two resets last one cycle and five, and fall in a
       cycle where both streams and the AXI read and write channels are
       valid. The read and the write offered with the reset complete with
       SLVERR. The third reset has no AXI access at its fall, and a
       ``STATUS`` read is offered in the first ``clk_ctl`` cycle after
       ``rst_n`` rises, which must complete with SLVERR and 0. No word may
       appear that the model cannot give after the reset. A register read, a
       write and a low-word exposure read in the sweep complete with SLVERR,
       and a high-word exposure read with OKAY and the copy kept from
       before. The records held on offer through the reset are taken in the
       first cycle in which the ready outputs rise, within 261 cycles of the
       rise, and a ``STATUS`` read offered in the next ``clk_ctl`` cycle must
       complete with OKAY and bit 0 set. Then ``PARK_AGE`` reads 1,024, the
       counters and every total are back at the model's values from the reset
       on, and a key that was open before can be entered again.
     - 5
   * - ``+test=control_reset``
     - Sixteen times an exposure low-word read is taken and ``rst_ctl_n``
       falls 0 to 15 ``clk_ctl`` cycles later, for one to three cycles, while
       records flow and ``rst_n`` stays high. A read of ``ID`` or of another
       account's total is offered during the reset and held into the first
       ``clk_ctl`` cycle after it. Its data must be its own. In eight of the
       sixteen resets a ``PARK_AGE`` write is offered with the read, so that
       every AXI valid input is high through the reset. The read must be
       taken first, the write must complete with OKAY, and ``PARK_AGE`` must
       hold the last value written at the end. The run prints how many
       cycles after the rise the read was taken (at the first ``clk_ctl``
       edge on the frozen RTL). A high-word read after a control reset and
       before any low-word read gives 0.
     - 3, 5
   * - ``+test=axi``
     - Reset values of every register, ``PARK_AGE`` with each byte strobe,
       writes to every read-only register and to unmapped addresses (SLVERR,
       nothing changed), reads of unmapped addresses (SLVERR, data 0), a read
       and a write offered at the same edge (the read is taken first and
       returns the old value), 60 totals read while records flow with a slow
       ``axi_rready``, writes with a slow ``axi_bready``, and high-word reads
       after a low-word read of another total.
     - 12
   * - ``+test=full_set``
     - In every bank, two new orders to one set in consecutive cycles, a
       third refused with code 6, a duplicate key in a full set refused with
       code 6, the order removed by a fill, a closing partial fill, a cancel
       acknowledgment or a reject of the new order, a new order in the freed
       way, a duplicate key in a half-full set refused with code 10, and a
       removed key entered again. Then 24 full sets of one bank, refusals and
       removal of every order.
     -
   * - ``+test=overflow_expiry``
     - With ``PARK_AGE`` 64: eight reports of unknown orders fill the buffer
       (``STATUS`` shows 8), report 5 of an order that expects 4 and a report
       of an unknown order leave with code 7 while an order event still
       flows, and the eight expire with code 8. Report 4 applies, 6 and 7
       park, 6 expires with code 1 and 7 replays at once. A report parked
       twice with the one before it lost expires once with code 1 and once
       with code 4. A report of a closed order expires with code 8. A report
       parked behind a refused in-sequence report (code 9, and code 11) is
       replayed, and one search replays both copies of a report parked
       twice. With one entry free, three reports back to back park once and
       overflow twice. Pairs of reports of one order whose sequences differ
       in one bit, 0 to 5, parked high one first, and reports 9, 5, 17 and 3
       of another, expire lowest first, each with code 1, and so do pairs
       placed so that a higher sequence sits in each entry from 0 to 6 with
       the lower one above it. A burst of 40
       reports of unknown orders overflows the buffer while it drains.
       A report parked behind a refused in-sequence report must give its
       word within 20 cycles of the refusal's word, far inside ``PARK_AGE``,
       so a refusal that does not search the buffer fails. Then, with the
       buffer full and report 2 of an order among the eight, the order's
       cancel acknowledgment removes it and marks report 2, and a report of
       an unknown order taken 4 cycles later, ahead of report 2's replay,
       must leave with code 7, while report 2 parks again. The full buffer
       then expires at ``PARK_AGE`` 65,535. The late report is swept from 1
       to 12 cycles after the acknowledgment. With ``PARK_AGE`` 100, a lower
       report of an order is taken 116 to 130 cycles after its report 5
       parked, while report 5 expires (see the parking-buffer faults below).
       Then both streams carry 30 records of an order whose report 40 is
       about to expire, and report 40 must still leave within
       19 x (``PARK_ENTRIES`` + 1) cycles of its age.
     - 2, 9, and the findings of the message and pipeline models
   * - ``+test=expiry_delay``
     - A lone report of an unknown order at ``PARK_AGE`` 100 and at 65,535
       must give its stale word 38 cycles after its age at both. Then a
       report of a new unknown key every 4 cycles for 20,000 cycles, and
       every 8, keep the buffer full with ``PARK_AGE`` 80. In these streams,
       and while the full buffer of ``+test=overflow_expiry`` expires at
       ``PARK_AGE`` 65,535, each stale word and each report still waiting
       is held to 19 x (``PARK_ENTRIES`` + 1) cycles past its age.
     - 
   * - ``+test=backpressure``
     - Random traffic with ``delta_ready`` low for 100 to 500 cycles at a
       time. Then twelve episodes with ``PARK_AGE`` 24 and ``delta_ready``
       low for 200 cycles, in which 7 to 18 in-sequence reports are followed
       by report 2 of three orders and then report 1 of each. In some
       episodes the reports 1 take the last output credits, and the replays
       of reports 2 wait far longer than the age limit, one in the replay
       path and two still in the buffer. Every report must leave once, and
       ``EXPIRED`` must match the model exactly.
     - 4
   * - ``+test=hazards``
     - A burst of 40 partial fills on one order with replaces of it on the
       other stream, 40 new orders in one bank with fills to them while more
       new orders go to the same bank, the swapped pair (report 5 then report
       4 back to back, after 0 to 2 other reports), a report offered 3 cycles
       ahead of its new order to 2 cycles after it, a report that parks 0 to
       13 records after its predecessor, so that it parks as the
       predecessor's replay applies, two reports 0 to 9 cycles behind their
       new order, while its table write is still in flight, replay chains of
       two orders whose reports all came first, and two new orders to one set
       back to back followed by a closing fill with a third new order to the
       set in the same or the next cycle. ``PARK_AGE`` is 200 and the
       counters are read after each group, so a report that a search missed
       shows as an expiry.
     - 1, 2, and the parking and history cases of the pipeline model
   * - ``+test=exposure``
     - Words and totals worked out by hand: a buy of 100 at 10 replaced to
       50 and overfilled by 80 (500 released, 800 filled, code 2, closed), a
       rejected cancel (nothing released, open again, a second reject of the
       cancel gives code 9), a cancel pending refusing a replace (code 9), a
       rejected replace carrying the surviving price and quantity, a short
       fill (code 3), unknown orders, bad kinds and a duplicate, fills and
       cancels on one account back to back, and 20 orders near the largest
       notional whose total carries into the high word.
     - 10, 11

Where each test item runs
-------------------------

Every bench run above runs in CI, in the ``function`` step of
``scripts/ci.sh``, which is sign-off's ``bench``, ``coverage`` and
``mutants`` checks. The log of each run is
``build/signoff/ci-function/bench/run.NAME.log`` (for example
``run.test=core_reset.log``), and the step's verdict is at the end of
``build/ci/function.out``. The gate-level runs, power and the goals come only
from ``make signoff``, in ``build/signoff/full/``.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Test
     - Run and result
   * - Core reset alone, in mid-traffic, with an access in the first cycle
       after it
     - ``+test=core_reset``
     - CI ``function`` step. On the synthesised and final netlists, sign-off
       ``gatesim`` in ``make signoff`` (22 of 22 in runs ``release-1`` and
       ``release-2``).
   * - Control reset alone, in mid-traffic, with an access in the first cycle
       after it
     - ``+test=control_reset``
     - As above.
   * - Throughput of the sustained workload
     - ``+test=workload``, ``FIGURE records_per_kcycle``
     - The run fails below one record a cycle, in the CI ``function`` step.
       Sign-off ``goals`` judges ``bench_records_per_kcycle`` against 1,000 in
       ``make signoff`` (1,000 in runs ``release-1`` and ``release-2``).
   * - Record-to-output latency
     - ``+test=workload``, ``FIGURE latency_cycles``
     - As above, against 12 (11 in runs ``release-1`` and ``release-2``).
   * - Activity for power
     - ``+test=workload`` on the final netlist
     - Sign-off ``power`` in ``make signoff`` (143.6 mW at TT in run
       ``release-2``, over the whole run of 19,059 ns).
   * - Design review rows 1 to 5 and 9 to 12
     - The runs named in the review table
     - CI ``function`` step.
   * - Design review rows 6 to 8
     - Clock tree, floorplan sizing and global route
     - Run records in ``runs/``. The sizing script's failure on a too
       narrow outline is the CI step ``floorplan_sizing_bad_input``.
   * - Protocol model counterexamples
     - The runs in the next table
     - CI ``function`` step. The models run with ``make model``, outside CI.
   * - No unknown control output after reset (four-state, Icarus)
     - ``scripts/four_state``
     - CI steps ``four_state`` and ``four_state_bad_input``.
   * - Scan shift through every chain
     - ``scripts/scan_shift``
     - CI steps ``scan_shift`` and ``scan_shift_bad_input``.

Protocol model counterexamples
------------------------------

Each finding of the protocol models has a directed case in a bench run. To
show that the case reaches the fault, the fault of each finding was put back
into a copy of the RTL outside the repository, one at a time, and the run
was repeated with Verilator as sign-off builds it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 30 28

   * - Finding
     - Case
     - Fault put back
     - Result with the fault
   * - 1
     - ``+test=overflow_expiry``: report 2 parks, report 1 is refused (code 9,
       then code 11), and report 2 must give its word within 20 cycles
     - No buffer search on a refused in-sequence report
     - Fails: no word within 20 cycles of the refusal
   * - 3
     - ``+test=hazards``: two reports back to back 0 to 9 cycles behind their
       new order in one bank
     - The oldest history entry never matched (five U0 cycles seen, not six)
     - Passes, and so does every other run: a miss, open
   * - 4
     - ``+test=overflow_expiry``: three reports back to back with one entry
       free
     - Full check without the insert not yet stored
     - Fails: a code 7 word that no record gives
   * - 5
     - ``+test=hazards``: replay chains of two orders whose reports came
       first. ``+test=overflow_expiry``: one search replays both copies
     - Replay offer reloaded from the entry that issues
     - Both fail: a word that no record gives
   * - 6
     - ``+test=hazards``: the swapped pair and a report ahead of its new
       order, with ``PARK_AGE`` 200, and no expiry
     - None (see below)
     - Passes on the frozen RTL

Finding 2 has no test. It is a rule on the order path (a key is reused only
after its former order has been removed and every report of it has left),
the engine cannot tell the two orders apart, and the traffic keeps the rule.
``+test=full_set`` enters a removed key again after its reports have left.
Finding 6 has no fault to put back either, because the model shows that the
compare of a lookup with the insert of its own cycle never hits once the
lookup is registered. Its case stands in ``+test=hazards`` all the same.

The case of finding 3 is a listed miss. With the oldest history entry
disabled, every run still passes, so no run shows that the frozen RTL keeps
six U0 cycles of writes. Either the bench never lets a write wait behind two
reads of its bank for the full two cycles that the model found, or the RTL's
write path lands earlier than the model's and the sixth entry is never
needed. Neither has been shown yet.

Parking-buffer faults
---------------------

Three faults of the parking buffer were mended in 5eaaf3c, and each has a
directed case that fails on the RTL before the mend (2574a12) and passes
after it. The bench and model of 56950e0 were run on both with Verilator as
sign-off builds them.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Fault
     - Case
     - Result before the mend
   * - A replay's entry was free for records issued ahead of it
     - ``+test=overflow_expiry``, the late report 4 cycles after the
       acknowledgment; the crowded phase of ``+test=random``
     - A code 7 word for report 2 that no record gives. Seeds 1 to 12 of
       the crowded phase fail within about 40 to 1,800 cycles
   * - The age wrapped past an expiry at ``PARK_AGE`` 65,518 and above
     - ``+test=expiry_delay``, a lone report at ``PARK_AGE`` 65,535; the
       full buffer of ``+test=overflow_expiry``
     - No word within 65,733 cycles; a report parked at cycle 7,705 gave no
       word within 198 cycles of its age
   * - A high entry could wait without bound for its expiry
     - ``+test=expiry_delay``, a report every 4 and every 8 cycles
     - A report parked at cycle 310 gave no word within 198 cycles of its
       age

The full-buffer and stream cases fail behind the earlier steps of their
runs on the RTL before the mend, so they were also run alone there. On the
mended RTL the worst delays past the age are 38 cycles for a lone report,
143 with a report every 4 cycles, 115 every 8, and 146 for the full buffer
at ``PARK_AGE`` 65,535 (the model times report 2's park again a few cycles
late), against the bound of 171. The cases before the mend were run with a looser
limit of 198 cycles, which they missed all the same.

A fourth fault, mended in 5a953ca, let an expiry replay a higher sequence
ahead of a lower report of its key that had been issued before the replay.
The search picked the lowest parked sequence when it ended, but a report of
the key taken in the seven cycles before the replay issued reached U0 only
after the pick. It parked and was passed over. Take report 5 of an order
that expects 1, parked alone at ``PARK_AGE`` 100, and report 3 of the order
taken 120 cycles later. On 48e08f1 report 5 left at edge 138 with code 1
(filled +5), and report 3 left at edge 258 with code 4 from its own expiry.
Under the issue-order rule report 3 is the lowest parked sequence when the
replay issues, so it is replayed first with code 1 and report 5 follows,
also with code 1. The account's filled total then moves by 8, not by 5.

``+test=overflow_expiry`` takes report 3 at every edge from 116 to 130 after
report 5, each time on a new order of account 20. A report 3 taken at edge
126 or earlier is issued ahead of the replay, which with ``delta_ready``
high issues just before a report taken at edge 127. Report 3's code 1 word
(filled +3) must then come before report 5's (filled +5), and the filled
total must move by 8. From edge 127 on, report 5's code 1 word comes first
and report 3 is a duplicate. Its code 4 word must come less than
``PARK_AGE`` cycles after it was taken, since a report that parked can't
leave sooner, and the filled total moves by 5. The words are compared whole,
and the reserved total and the counters are checked after each take. The
same sweep then takes report 4 of an order that expects 4. Taken up to edge
126, report 4 applies and finds report 5, which is replayed as a match with
code 0 and is not counted in ``EXPIRED``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Take
     - 48e08f1
     - 5a953ca
   * - Report 3 at edges 116 to 119
     - Passes, the search starts again
     - Passes
   * - Report 3 at edges 120 to 126
     - Fails: report 5's code 1 word at edge 138, report 3's code 4 word at
       edges 258 to 264
     - Passes: report 3's word at edges 139 to 145, report 5's 19 cycles
       later
   * - Report 3 at edges 127 to 130
     - Passes
     - Passes
   * - Report 4 at edges 119 to 126
     - The words are right, but ``EXPIRED`` counts report 5's replay
     - Passes

``signoff run signoff/dcr_engine.toml --only bench`` with this bench fails
``+test=overflow_expiry`` on 48e08f1 at report 3 taken at edge 120, and
passes all twelve runs on the RTL of 5a953ca. Built with 32 entries, the
bench gives the same results on both. On the mend, report 3 in flight holds
the expired replay back, so report 3's word leaves up to seven cycles later
than report 5's would have.

The mend also keeps records of the held key in their streams while the
expired replay is offered. In four more episodes of the same run, report 40
of an order parks, and from 95 to 125 cycles later both streams offer
records of the order every cycle, 30 replaces and reports 1 to 30. Report 40
must still leave within 19 x (``PARK_ENTRIES`` + 1) cycles of its age, and
the order must then expect 41. These episodes pass on 48e08f1 as well.

Limits
------

Some behaviour is left unchecked, because the specification gives no figure
or leaves the outcome open.

* An expiry is checked not to come before ``PARK_AGE`` cycles, and every
  parked report must have left by the end of the run. The upper bound of
  the interface specification is applied only in ``+test=expiry_delay``
  and in the full buffer's expiry at ``PARK_AGE`` 65,535, and ``PARK_AGE``
  from 65,518 to 65,534 is not run, since each value costs another wait
  of 65,536 cycles.
* The model can't see when a record is issued. When an expired replay of
  a higher sequence leaves while a lower report of its key still waits in
  the model's stream queue, the model takes the lower report as issued
  after the replay and accepts its duplicate word whenever it comes. A lower
  report that parked and was passed over is therefore found by the timed
  check of the directed case in ``+test=overflow_expiry``, and by
  ``EXPIRED`` where that count is exact, but not by the matching of words.
* A total read while records flow must have been held at or after the read,
  but no later bound is applied.
* Register bits outside the named fields of ``STATUS`` and ``PARK_AGE`` are
  not compared, although the interface specification states that they read
  as 0.
* The traffic avoids cases whose outcome the specification does not settle:
  a report parked behind a report that closes its order (whether the
  search then replays it to park again), a report of an unknown kind that
  would park, and an expired replay that would be refused with code 9 or 11.
* ``PARK_ENTRIES`` is only run at its default of 8 in sign-off, since a run
  may not override parameters, and ``scan_en`` stays low. For a build with
  32 entries, the default of ``PARK_ENTRIES`` is set to 32 in a copy of the
  RTL top and of the model, and the bench is built with Verilator as
  sign-off builds it. Such a build passed all twelve runs on the mended
  parking buffer (5eaaf3c), and failed the capacity and expiry steps on the
  one before (2574a12). It also passed all twelve on the held expiry
  (5a953ca), where 48e08f1 failed the lower report of
  ``+test=overflow_expiry``.
* The three cases above are now settled in the interface specification (a
  report of any kind parks when ahead, removing an order searches the
  buffer, and the gap code stands over a refusal), but the traffic does not
  yet reach them.
* A write buffer one entry shorter than the bank credits was not caught by
  any run. It may be unreachable, since the credits bound the writes in
  flight, but no proof of that is made here beyond the pipeline model.
* Only reads are cut off by a control reset. Whether a cut-off write to
  ``PARK_AGE`` takes effect is not settled in the interface specification.
* Power is taken over the whole workload run, with its preload, drain and
  latency probes, because no window is set in the sign-off configuration.
  The steady window (1,246 to 12,911 ns) is about 61% of the run.

Mutants
-------

Sign-off's draw of 30 mutants over all modules and 20 more in control logic
runs in CI. At 08a2c5f the runs caught 96.7% and 95%, and two mutants
survive. Bit 22 of the ``EXPIRED`` counter stuck at 0 needs over four million
expiries, which no run of a few thousand cycles gives. The parking buffer's
``offer_load`` stuck at 1 reloads the replay offer while it waits for the
arbiter, so another found report can be offered first. Both are still
replayed, and the specification leaves the order between replays free, so no
check at the ports can tell the two apart. Both stay listed survivors. With
the reset and refusal checks of this testbench, the same draw caught 100% and
95% (``signoff run ... --only mutants``), and only the ``EXPIRED`` bit
survives. With the mended parking buffer (5eaaf3c) and the bench of
56950e0 the draw caught 30 of 30 and 19 of 20 in control logic, the
``EXPIRED`` bit again the survivor, and all six mutants drawn in the
parking buffer were caught. With the held expiry (5a953ca) and the bench
of 4badb14 the draw again caught 30 of 30 and 19 of 20, the ``EXPIRED``
bit the survivor (run ``release-11``). Earlier survivors (the lowest-sequence expiry pick, a
write response held against a slow ``bready``, a parked report that a search
had found) each got a directed check.

Coverage and gate-level runs
----------------------------

Sign-off's coverage check runs in CI since f93b9ac. At the frozen RTL
(a841575) the eleven runs reach 99.7% of lines (777 of 779) and 99.6% of
branches (277 of 278); the lines and branch not reached are at
``rtl/dcr_park.sv`` 206 and 207 (run ``release-1``).
With the mended parking buffer (5eaaf3c) and the bench of 56950e0, the
twelve runs reach 99.75% of lines (798 of 800) and 99.65% of branches (284
of 285). The lines not reached are the expiry search's restart,
``rtl/dcr_park.sv`` 235 and 236.
With the held expiry (5a953ca) and the bench that sweeps the lower report,
the twelve runs reach every line (826 of 826) and every branch (296 of
296). The sweep reaches the search's restart. Line counts don't show
whether the hold's conditions were met, so they were also counted in a
copy of the bench outside the repository. In ``+test=overflow_expiry`` an
order event waits 25 cycles and a report 27 cycles behind a held expired
replay, and a loaded offer is withdrawn six times for a lower report and
six times for a lookup. In ``+test=random +seed=2`` and
``+test=backpressure`` a pick waits 140 cycles for another key's held
replay, 134 of them with ``delta_ready`` low.

In run ``release-1`` every bench run passed on the synthesised and on the
final netlist, from three random starts and from all ones (sign-off's
``gatesim``, 22 of 22), and the final netlist was proved equal to the
synthesised one (``equiv``). Sign-off's ``rtl`` check, which matches the final
netlist to the RTL, proved all 172 outputs equal but did not match 4,267
register next states nor the ways' ``ce_in``. Synthesis had widened two
register arrays and named their flops after other words (run ``rtl-1``).
With the arrays mapped to flops before the memory passes, run ``release-2``
passes ``rtl``: all 172 outputs, 11,795 of 11,947 register next states and
every clock and reset are proved, and 152 compare points of the multiplier
rest on 64 random runs of 20,000 cycles, so that part is not a full proof.
It also passes ``equiv`` and ``gatesim`` (22 of 22).
