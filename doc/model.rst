Protocol models
===============

The order table, the report sequences and the parking buffer form a small
protocol: records meet on one order and one set, reports arrive out of
sequence, park, replay and expire, and the update pipeline reads an entry
four cycles before it writes it back. We check that protocol with two Murphi
models, run by rumur, before the order-table, update and parking RTL is
written. The message model applies each record atomically and checks the
rules of the interface specification. The pipeline model steps the arbiter,
banks, U0 and the parking buffer cycle by cycle, with the timing of the plan
and only its stalls and bypasses, and checks that the hardware gives the
same table as the message rules.

``make model`` runs ``model/run.sh``. It generates each verifier with
rumur, compiles it with ``cc -O2 -mcx16``, runs it with 4 threads and fails
on any invariant or assertion, on a deadlock, on a missing tool and on a run
over five minutes. Output goes to ``build/model/``. The models are not part
of CI.

Message model
-------------

``model/messages.m`` holds the open-order table as one set, the exposure of
one account, the parking buffer as a list in insertion order, and the two
streams. The order path sends new orders, cancels and replaces, in order,
through a queue. The exchange sends reports of each order with sequences 1
upwards, and the report stream delivers them in any order, before their
order, or twice. The engine takes one record at a time from either stream or
from the buffer (a replay of a marked entry, or an expiry of any unmarked
entry, since the age limit can be lowered at any time). An expiry replays the
lowest parked sequence of the key and applies it with the gap code where the
specification says so. Every combination of record and order state must
reach one of the outcome codes, and any other combination stops the model
with an error.

The contents of a report (kind, price, quantity) are chosen when the engine
applies it, not when the exchange sends it, because the engine reads them
only then. This cuts the states by a factor of about fifty. New orders are
for two units at price 1 and a replace moves an order to one unit at price 2,
so fills can be short, exact or over, and partial fills can close an order.

It runs at three sizes.

.. list-table::
   :header-rows: 1

   * - Run
     - Keys
     - Ways
     - Sequences
     - Park entries
     - Reports in flight
     - States
     - Time
   * - ``messages``
     - 2
     - 2
     - 3
     - 2
     - 2
     - 1,752,402
     - 90 s
   * - ``messages_one_way``
     - 2
     - 1
     - 3
     - 2
     - 2
     - 1,036,119
     - 37 s
   * - ``messages_one_order``
     - 1
     - 2
     - 4
     - 3
     - 3
     - 225,179
     - 11 s

Every run has three order events, one duplicated report and an order queue
of one. The run with one way makes the two keys share a way, so a new order
is refused with code 6 and takes the way once the other order is removed.

Checked in every state:

* A key is held by one way at most, and a removed order leaves its way free.
* Every report copy taken is either parked or has given exactly one word,
  and no report is applied twice. A duplicate is applied once and flagged
  once.
* An order's expected sequence only grows.
* Reserved notional equals the sum of price times open quantity over the
  open orders, and filled notional equals the sum of the fills applied, both
  modulo 8 as the 64-bit totals wrap.
* A parked report whose order expects it is marked for replay.
* From every state, with the streams quiet, replays and expiries empty the
  buffer in at most twice its size in steps.

It leaves out the price and quantity range of real records (one order size,
one replace), zero quantities, exposure of more than one account and side,
the control slot, and more than three order events in a run.

Pipeline model
--------------

``model/pipeline.m`` has two banks of one set of two ways. Keys 0 and 1 share
bank 0 and key 2 is in bank 1. It steps one clock edge per rule, loading every
register from the values before the edge. The environment chooses in each
cycle whether each stream has its next record ready and whether
``delta_ready`` is high.

.. list-table::
   :header-rows: 1

   * - Stage or unit
     - As modelled
   * - I1
     - Replay first, then round-robin between the streams. A slot issues only
       with an output credit and a credit of its bank, and the highest
       requester that has both wins.
   * - Credits
     - 3 per bank and 4 output credits. Drain, no-write, park and pop
       notices are registered pulses and are added at the next edge. The
       issue check uses only the counters.
   * - B0, B1, B2
     - The bank latches the slot at B0 and reads both ways at the end of that
       cycle. B1 carries hit and used for both ways and the entry of the hit
       way (way 0 without a hit). B2 is a register stage.
   * - Write buffer
     - The U0 write is registered at U0, enters the bank's buffer at the next
       edge and drains its oldest write in any cycle without a read at B0.
       Depth 3, equal to the credits.
   * - U0
     - Forwarding from a history of ``HISTORY`` = 6 cycles of U0 writes
       (bank, way, entry), newest match per way, then the sequence check,
       the park decision and the write-back.
   * - Parking
     - 2 entries. The insert and the lookup are registered at U0. The insert
       is written at the next edge. The lookup is compared in the cycle after
       U0 against the stored entries and the insert presented in that cycle.
       The full check at U0 counts the stored entries and the insert not yet
       stored. Ages count from insert, ``PARK_AGE`` is 3, and a hit stops the
       age.
   * - Replay offer
     - One offer register, loaded from marked entries first and expiring
       entries next. An entry is freed at the edge at which its replay
       issues.
   * - Output
     - U0 to the FIFO in four stages, a FIFO of 4 words.

Each record is a new order or a report that either moves the expected
sequence on or closes the order. The model runs five scenarios, each under
every timing of the streams and of ``delta_ready``.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Orders
     - Reports, in stream order
   * - same-bank burst
     - new 0, new 1
     - 0.1, 1.1, 0.2, 1.2 (close), all in bank 0
   * - swapped pair
     - new 0
     - 0.2, 0.1, 0.3 (close)
   * - report ahead of its new order
     - new 2, new 0
     - 0.1, 2.1 (close), 0.2
   * - replay chain
     - new 0
     - 0.3, 0.2, 0.1
   * - expiry, overflow and stale
     - new 0
     - 0.3, 0.2, 0.2 again, 2.1 (no order)

Here 0.2 is report 2 of key 0. Together the scenarios give the cases of the
design review: a same-bank burst, the swapped pair, a report one cycle ahead
of its new order, a report that parks in the cycle its predecessor's replay
applies, and long backpressure with a replay pending and a short age limit.

Checked in every cycle:

* The U0 view of each way (used, hit and, for the hit way, the entry) equals
  an architectural table that is updated at U0, in issue order, with the
  message rules.
* The newest of the U0 write, the buffered writes and the SRAM word equals
  that table for every way, so no write is lost.
* No write buffer or output FIFO overflows, no credit goes below zero or
  above its start value, and the buffered writes of a bank never exceed its
  spent credits.
* No report gives a second word, and no insert finds the buffer full.
* A waiting entry whose order expects it is marked, or the lookup that marks
  it is being compared in that cycle.
* From every state the engine can reach the end, with every record issued,
  every report answered by one word, and the buffers, the pipeline and the
  FIFO empty.

The clock rule is enabled in every state, so rumur's deadlock check cannot
fail, and the last property stands in for it. The whole model has 796,924
states and runs in about two minutes, most of it proving the last property.

A second run sets ``HISTORY`` to 5 and must fail with a stale entry at U0.
With 3 credits a write can wait two cycles in the buffer behind reads of
later records, and its SRAM write then lands six cycles after its U0 cycle,
so the history needs ``BANK_CREDITS`` + 3 = 6 entries.

It leaves out the exposure store and its one-cycle forward, the multiplier,
control slots and AXI, resets and the sweep, cancels, replaces and rejects
(they write the table like an advance), more than one set per bank, and more
than four reports per scenario. Output credits are 4, not 16, which is enough
to let three records of one bank issue back to back. The same model with 6
output credits also passes (940,008 states).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 26 30 40

   * - #
     - Case
     - Consequence
     - Resolution and directed test
   * - 1
     - A report in sequence that is refused (code 9 or 11) moves the
       expected sequence, but the buffer is searched only when an order is
       entered or a report applied.
     - The next parked report waits for its age, up to 1,024 cycles, and
       then applies.
     - The buffer is searched whenever the expected sequence moves, refusals
       included. This belongs in the interface specification (Reports and
       sequences). Test: report 2 parks, report 1 is a reject of a cancel
       that was never sent, and report 2 must leave within 20 cycles.
   * - 2
     - A key is used again while a report of its former order is still on
       the report stream or parked.
     - The old report is applied to the new order.
     - The engine cannot tell the two orders apart. The specification must
       say that a key is reused only after its former order has been removed
       and every report of it has left as a word. The model keeps that rule.
       Test: none, since the rule is on the order path.
   * - 3
     - ``HISTORY`` = 5 with 3 bank credits.
     - U0 sees a way as free that a new order took six cycles before, so a
       report of that order parks as if the order were absent.
     - ``HISTORY`` = 6 (``BANK_CREDITS`` + 3). Test: a new order, four idle
       cycles in its bank, then two reports of it back to back.
   * - 4
     - The full check counts only the stored entries.
     - Three reports that park at U0 in consecutive cycles with one entry
       free: the third insert finds no entry.
     - Count the insert not yet stored, as planned. Test: three reports of
       an order not yet entered, back to back, with one entry free, and the
       third must leave with code 7.
   * - 5
     - The replay offer is reloaded at the edge at which its replay issues,
       from the entry states before that edge.
     - The entry just freed is offered again, and a second replay issues
       from a free entry.
     - The reload skips the entry that issues at that edge. Test: a new
       order whose lookup marks a parked report, with another report marked
       behind it, and no report may give two words.
   * - 6
     - The lookup is registered at U0 together with the insert, so an
       insert is always stored before a later record's lookup is compared.
     - The compare of a lookup with the insert presented in the same cycle
       never hits (the model gives the same states without it). It is needed
       only if the lookup is made during U0, where the model shows a report
       one cycle ahead of its new order being missed.
     - Keep the registered lookup. The compare costs little and may stay.
       Test: the swapped pair and a report one cycle ahead of its new order,
       each with ``PARK_AGE`` 200, and neither may expire.

Counterexample traces
---------------------

Edges are counted from the start of the scenario.

Finding 1 (message model, two keys). New order 1 is sent, then reports 1.1
and 1.2. Report 1.2 arrives first and parks, since order 1 is not in the
table. The new order is entered and the lookup for sequence 1 finds nothing.
Report 1.1 is a reject of a cancel, gives code 9 and moves the expected
sequence to 2. Report 1.2 stays unmarked.

Finding 2 (message model without the reuse rule). Order 1 is entered.
Report 1.1, a fill of one unit, is taken and also left on the stream as a
duplicate. It closes the order. A new order 1 is entered into the other way,
and the duplicate 1.1 is then applied to it as a fill.

Finding 3 (replay chain). The new order issues at edge 2 and U0 decides its
write in the cycle ending at edge 7. Reports 0.3 and 0.2 issue at edges 7 and
8, hold B0 in the cycles ending at edges 9 and 10, and the write drains in the
cycle ending at edge 11. Report 0.2 read the ways at edge 10 and reaches U0 in
the cycle ending at edge 13, six cycles after the write was decided, so a
history of five has already dropped it.

Finding 4 (swapped pair). Reports 0.2, 0.1 and 0.3 issue at edges 2, 3 and 4,
before the new order, and all park. When report 0.3 is at U0, report 0.2 is
stored and report 0.1 is presented, so one entry looks free. The insert of
report 0.3 at edge 10 finds none.

Finding 5 (swapped pair). Reports 0.2 and 0.1 park before the new order. The
new order's lookup at edge 10 marks report 0.1, the offer is loaded at edge
11, and the replay issues at edge 12 and frees the entry. The offer is
reloaded at the same edge from the same entry, and at edge 13 the arbiter
reads a free entry.

Finding 6 (swapped pair, lookup made during U0). Reports 0.2 and 0.1 issue
at edges 2 and 3 and the new order at edge 4. Report 0.1 is presented for
insert in the cycle ending at edge 9, the same cycle in which the new order's
lookup for sequence 1 is compared, and without the compare against the
presented insert it is stored unmarked.

Decisions
---------

These are the choices that the models had to make where the specification
and the plan leave room. The RTL follows them, apart from the three
departures listed after them.

* An expiry replays the key's lowest parked entry. When that entry is
  already marked or already chosen by an expiry, the expiry offers nothing,
  and the expired entry keeps its age and can expire again once the lower
  entry has left. A replay is therefore never issued twice. (The message
  model replays the marked entry at once, which gives the same words.)
* A lookup marks every entry that matches. A report parked twice replays
  twice, and the second copy gives code 4.
* A lookup does not change an entry that is already marked or expiring.
* An expired report past a gap that is refused for its state or kind gives
  code 1, the lower code, with zero deltas, and the expected sequence still
  moves to its sequence plus one.
* A reject of a replace is applied in the open and in the cancel pending
  state.
* The arbiter's credit counters take returns at the edge after the
  registered pulse, and the issue check uses the counters only. A run in
  which the issue check also counts the pulses of the same cycle needs the
  same history depth of 6.
* The arbiter issues the highest requester that has both credits, so a
  replay held by its bank's credits does not hold back a record for another
  bank.
* The replay offer is a single register, loaded from marked entries before
  expiring ones, and kept until it issues.

The RTL departs from the models where a buffer of 8 to 32 entries and
records issued a few cycles apart showed faults that the models' two
entries and short scenarios can't reach. Marked and expired entries are
offered in turn by entry number, so that no entry waits behind a stream of
others. The expired replay is held while a record of its key is between
issue and U0, and a lower report of the key that parks meanwhile becomes the
expired entry, so an offer already loaded is withdrawn. A lookup that
matches the held entry makes it a plain replay, which gives the same word
and is not counted as expired.
