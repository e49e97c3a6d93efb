Drop-copy reconciliation engine
===============================

The engine keeps each account's reserved and filled notional in step with the
exchange. Order events (new, cancel, replace) arrive from the order path and
execution reports (fill, partial fill, cancel acknowledgment, reject) from the
drop-copy parser, each on a 128-bit valid/ready stream. Every record is looked
up in a 4,096-entry open-order table, the order and its account's exposure
are updated, and one 128-bit delta word per record goes to the risk gate. A
report that arrives ahead of its sequence or its order waits in a parking
buffer and is replayed when the gap closes. AXI4-Lite on a control clock of
half the rate carries configuration, counters and exposure readback.

The block is built flat as one level, ``dcr_engine``, in ASAP7 on a
seven-layer metal stack (M1 to M7) at 900 MHz. It holds about 72,000 placed
cells with taps (see Overflow and size for why the first estimate of 48,000
was low) and 20 SRAM macros. What is seen at the ports and registers, including
the record formats, the outcome codes and the effect of every record, is
specified in *Interface of the drop-copy reconciliation engine*. This page
describes how the block does it and derives its sizes and margins, its
floorplan, clocking and power grid.

Both SRAM views in the kit are typical-only. Every figure below that rests on
them (SRAM timing, the exposure loop and the macro power) is an estimate until
it has been measured on a routed database.

Units
-----

=====================  ====================================================
Module                 Contents
=====================  ====================================================
``dcr_input``          one stream's two-entry skid buffer and the key hash,
                       used twice
``dcr_arbiter``        issue stage I1, bank write credits, output credits
``dcr_table``          the eight banks and the join of their results (B2)
``dcr_bank``           request register (B0), two ways, tag compare and way
                       select (B1), three-entry write buffer
``dcr_sram_way``       wrapper of one ``fakeram_256x128``
``dcr_update``         slot delay line, forwarding history and stage U0
``dcr_multiplier``     stages M0 and M1, two 32 x 24 lanes
``dcr_exposure``       stage E1, four register files, one-cycle update
``dcr_regfile``        wrapper of one ``fakeregfile_128x64``
``dcr_park``           parking buffer, replay offer and expiry search
``dcr_output``         output FIFO and the ``delta_*`` port
``dcr_control``        AXI4-Lite slave and the control half of the
                       handshake, on ``clk_ctl``
``dcr_control_core``   core half of the handshake, registers and counters
``dcr_init``           reset sweep of the table and the exposure store
``dcr_clock_gate``     wrapper of the ``ICGx1`` clock gate
=====================  ====================================================

SRAMs and clock gates are only used through their wrappers. The block has no
synchronizer, since both clocks are synchronous.

Record flow
-----------

Once the arbiter issues a record, it moves one stage a cycle to the output
FIFO and nothing after the arbiter stalls. Every hazard is settled either by
forwarding or by a check at issue, so no stall signal has to fan out across
the pipeline. The table lists the edge at which each stage's register is
loaded. A record is accepted into its skid buffer at edge A, and the arbiter
issues it at edge E = A+1 at the earliest.

=======  =======  ===================  ======================================
Stage    Edge     Place                Work
=======  =======  ===================  ======================================
I0       A        at the stream pins   skid entry, key hashed into bank, set
                                       and tag
I1       E        arbiter              replay, control slot, or the order and
                                       report streams in turn, credit checks
B0       E+1      bank mouth           the addressed bank registers the set
(SRAM)   E+2      way macros           both ways of the set are read
B1       E+3      bank mouth           tag compare on both ways, way select
B2       E+4      centre               the live bank's result is joined
U0       E+5      centre               forwarding, sequence check, order
                                       state, park decision, write-back,
                                       credit returns, product operands
M0       E+6      centre, east side    first half of both products
M1       E+7      centre, east side    deltas formed, exposure read
E1       E+8      exposure cluster     forward select, 64-bit add, exposure
                                       write
O0       E+9      delta pins           word loaded into the output register
=======  =======  ===================  ======================================

``delta_valid`` rises after edge E+9 = A+10, so the word can be taken at edge
A+11. That is 11 cycles from acceptance, against the risk gate's window of
12. A record that loses the round robin to the other stream waits one more
cycle, which is contention and outside the bound.

The arbiter issues at most one slot a cycle, with a replay first, then a
control slot, then the two streams in turn (the stream that was not issued
last goes first). With both streams offered every cycle, keys spread over the
banks, ``delta_ready`` high and nothing parked, the arbiter issues every
cycle, so the block takes one record per cycle from the two streams together.
The credits below are sized so that this never waits.

Order table
-----------

The key is 32 bits. We fold it with ``f = key[10:0] ^ key[21:11] ^
key[31:22]`` and take the bank from ``f[2:0]``, the set from ``f[10:3]`` and
the stored tag from ``key[31:11]``. The tag and the place give the key back,
so the table needs no other key bits. Each of the eight banks holds 256 sets
of two ways, one ``fakeram_256x128`` a way, which gives 4,096 entries in 16
macros. An entry is exactly one SRAM word.

=======  ==================  ================================================
Bits     Field               Meaning
=======  ==================  ================================================
20:0     tag                 ``key[31:11]``
27:21    account             0 to 127
28       side                0 buy, 1 sell
60:29    price               order price
84:61    open quantity       quantity still open
108:85   filled quantity     quantity filled so far
124:109  next sequence       next expected report sequence
127:125  state               0 free, 1 open, 2 cancel pending
=======  ==================  ================================================

A way hits when its tag matches and its state is not free. A new order takes
the first free way of its set, and a third order to a full set is refused.

Write buffers and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs are single-port, and a record writes its entry back about four
cycles after it was read. Each bank therefore keeps a write buffer. Reads win
the SRAM, and the oldest buffered write drains in any cycle in which the
bank's B0 register holds no read. A busy flag from the buffer would reach the
arbiter too late to stop the records already issued, so the arbiter keeps
write credits for each bank (``BANK_CREDITS``). A record takes its bank's
credit at issue. The credit comes back by a registered notice when the write
drains, or from U0 when the record writes nothing to the table.

The loop sets the number. A write decided at U0 is registered at E+5 and
registered again at the bank at E+6, since the wire is long. It drains in the
next cycle if no read is in the way and reaches the SRAM at E+7. The drain
notice is registered at that edge and counted at E+8, so the credit serves a
new issue at E+9. The loop is therefore 9 cycles (7 for a record that writes
nothing). In the workload every group of eight issued records covers the
eight banks once, so each bank gets one record every 8 cycles and needs two
credits to cover a 9-cycle loop. We keep three, so that keys that cluster for
a few cycles don't stop the streams. The buffer depth equals the credits,
three writes a bank, and it can never overflow. A run of fills on one order
goes to one bank and is held to three records in 9 cycles, while the other
stream keeps issuing.

Forwarding history
~~~~~~~~~~~~~~~~~~

A record reads its ways at E+2, but earlier writes to its set may still be in
flight or buffered. U0 therefore keeps the writes (bank, set, way and entry)
of the last six U0 cycles and, for each way of the record's set, replaces the
SRAM result with the newest matching write. The tag compare is then redone
for that way.

The depth comes from the longest stay that the credits allow. A write decided
in U0 cycle s reaches its SRAM at edge s+3 at the earliest. Each of the
bank's two other credits can hold it back by one cycle at most, either by a
read that wins or by an older write that drains first, and a credit that
comes back is reused too late to add a third cycle. The write therefore lands
by edge s+5. A record whose U0 cycle is u read its ways at edge u-2, so it
may miss a write decided in any of the U0 cycles u-1 to u-6, and six cycles
are needed.
Five would lose the write that two other records held back. To keep U0 within
the cycle, the older five entries are matched a cycle early, at B2, and U0
only checks the write of the cycle just before it.

Because forwarding works per set and way, two new orders to one set in
consecutive cycles take different ways. The second sees the first one's write
and finds that way used.

Update and products
-------------------

U0 holds all record semantics of the interface specification (section
Processing). It decides the outcome code, the new entry and its write-back,
a park insert or a park lookup, the credit returns and the operands of the
two multiplier lanes. A fill quantity above the open quantity is clipped with
a 24-bit compare here, so that the open quantity never wraps.

Each lane forms a 32 x 24 product over M0 and M1, and M1 forms a signed
57-bit reserved delta and an unsigned 56-bit filled delta. In the table ``P``
and ``O`` are the order's price and open quantity, and ``p`` and ``q`` the
record's price and quantity.

=========================  ==========================  =====================
Record                     Lane A                      Lane B
=========================  ==========================  =====================
new                        ``p x q``, reserved up
replace                    ``p x q``, reserved up      ``P x O``, reserved
                                                       down
fill                       ``P x O``, reserved down    ``p x q``, filled up
partial fill               ``P x min(q, O)``,          ``p x q``, filled up
                           reserved down
cancel acknowledgment                                  ``P x O``, reserved
                                                       down
reject of a new order                                  ``P x O``, reserved
                                                       down
reject of a replace        ``p x q``, reserved up      ``P x O``, reserved
                                                       down
=========================  ==========================  =====================

For a fill or partial fill, lane A releases the reserve and lane B adds the
filled notional. Every other record gives a reserved delta of lane A less
lane B, so a release alone goes on lane B with lane A at zero. A cancel and a
reject of a cancel change only the order's state. A reject of a replace
carries the price and open quantity that survive at the exchange, so it is
applied as a replace to them.

Exposure store
--------------

Four ``fakeregfile_128x64`` hold the reserved and filled totals of the 128
accounts, one file for each total and side. Each has one read and one write
port. A record reads the two totals of its side at edge E+7 (the address comes
from the M0 register), adds its deltas in E1, and writes both sums back at
E+8, when the E1 result register is loaded too.

The record just ahead writes at the very edge at which the next one reads, and
the register file returns the old value. E1 therefore compares the account and
side of the two records and, on a match, takes the previous sum from the E1
result register instead of the read data. The compare is registered a cycle
early, in M1. The write at E+8 is then visible to every read from E+9 on, so
one level of forwarding is exact. The compare, the select and the 64-bit add
must fit one cycle, because the next record of the same account has to see the
result.

==============================  =========
Exposure loop at SS             ps
==============================  =========
clock period                    1,111
setup uncertainty               -33
register file clock to output   240 (218 in the view, with the 10%
                                derate of a typical-only view)
forward select                  30
64-bit add                      250
wire                            60
register file setup             55 (50 in the view, with 10% added)
total                           635
margin                          443
==============================  =========

With a slower adder of 410 ps, built from RVT cells alone, the loop is 795
ps, which still leaves 283 ps. Control slots read through the same path, so
an exposure readback sees every record issued before it.

Parking buffer
--------------

A report whose sequence is above its order's next expected sequence, or whose
order is not in the table, is parked and gives no delta word yet. U0
registers the insert at E+5 and the park unit stores it in the lowest free
entry at E+6. A parked record returns its output credit at once, since its
word will come from its replay, and its bank credit, since it writes nothing.

Lookup and replay
~~~~~~~~~~~~~~~~~

Whenever a record applies to an order or enters a new one, U0 presents a
lookup of (key, new expected sequence) at E+5, and the park unit compares it
against every stored entry in that cycle. A hit marks the entry. Marked
entries are offered to the arbiter one at a time, in turn by entry number
from the one offered last, so that no marked entry waits behind a stream of
lower ones. A replay issues ahead of both streams and takes a bank and an
output credit like a new record. Its entry is freed for storage at the edge
at which it issues, but stays counted as taken until the replay is decided
at U0 (see Overflow and size). A replay that finds its order removed, or
its sequence still above the expected one, parks again into a free entry.

The timing closes the race that a plan with a lookup inside U0 would have.
When report 5 parks at U0 and report 4 of the same order follows one cycle
later, the insert of report 5 is stored at the very edge at which the lookup of
report 4 is presented, so the lookup finds it. An insert and a lookup never
come from two records in one cycle, since a record either parks or applies.
The same holds for a report one cycle ahead of its new order, and for a report
that parks in the cycle in which its predecessor's replay applies.

Expiry and the gap rule
~~~~~~~~~~~~~~~~~~~~~~~

Each entry's age counts ``clk`` cycles from its insert, and a hit stops it.
The age is the 16-bit difference from the insert's time stamp, which wraps
after 65,536 cycles, so an entry's aged flag is held once the age has
reached ``PARK_AGE`` (1,024 after reset) until the entry is stored again. An
unmarked aged entry is due and can start an expiry search. The search takes
the source entry's key, narrows the sequences of all entries with that key
one bit a cycle, and marks the lowest as an expired replay. It takes 19
cycles and runs for one entry at a time. The due entries are taken as
sources in turn by entry number, starting after the last search's source,
so a due entry starts its search within ``PARK_ENTRIES - 1`` searches of
others, even while new reports keep refilling the lower entries. A report
of the source's key that parks during a search restarts it, so that a lower
sequence that arrives late is not passed over. The marked entry can't be
picked again, so every report leaves exactly once.

The expired entry is then held until its replay issues, and the next
search's pick waits for it. A record issued a few cycles before the replay
is decided at U0 only after the replay has issued, so the replay is kept
back while any record of the held key is between issue and U0, and once it
is offered the streams keep their records of that key behind it. U0
compares the held key with its slots at I1 to B2, and the park unit with the
records leaving the streams and the buffer, so the check is registered a
cycle ahead. A lower report of the key that parks meanwhile becomes the
expired entry in its place, and a lookup that matches the held entry makes
it a plain replay. Take report 5 parked alone at ``PARK_AGE`` 100 and report
3 of its order taken 120 cycles later, just after the search has ended.
Report 3 parks while the replay of report 5 is held, so report 3 is replayed
with code 1 and report 5 expires after it. A lone expiry issues in the
same cycle as it would without the hold, and a record of the key in flight
delays it by six cycles at most.

U0 decides the outcome of an expired replay. If the order is open and the
sequence is above the expected one, the report is applied with code 1 (gap)
and the expected sequence becomes its sequence plus one, which then looks up
the successor as usual. A report lost to overflow or expiry thus costs one
flagged word and the order goes on. Take an order that expects 4 while report
5 overflows. Report 4 applies, and reports 6 and 7 park. When report 6
expires it is applied with code 1, the order expects 7, and report 7 is
replayed at once. An expired replay is never parked again. With no open order
of its key it leaves with code 8 (stale), and with a sequence below the
expected one with code 4. A report lost to overflow that was its order's
last has no successor to expire, so that order stays open. Its code 7 word
carries the key and sequence for the risk gate.

Overflow and size
~~~~~~~~~~~~~~~~~

U0 keeps the count of taken entries. A report that parks takes an entry from
the cycle in which U0 decides it, and a replay gives its entry back only
when U0 has decided it and it does not park again. So the count holds every
stored entry and every replay between its issue and its U0 cycle, and U0
reads it with the decision of the cycle before, which the count takes in at
the next edge. U0 counts the buffer as full when that sum reaches
``PARK_ENTRIES``. A report that must park then leaves at once with code 7 and
is not applied, so a full buffer never holds back the streams. A replay
that must park again always parks, into its own entry's place.

The count follows the issue order. A record issued before a replay is
decided at U0 before it, and sees the replay's entry as taken, as it was in
the state left by the records issued before that record. The entry's storage
is freed at issue, and the count guarantees a free entry whenever a replay
parks again.

``PARK_ENTRIES`` moves the size of the block most. It is 16 in the plan, and
8 to 32 are accepted. Each entry costs about 130 flops (the 110-bit report, a
16-bit age stamp and its flags) and a 48-bit compare, about 66 um2 with scan
flops. The first full synthesis with 16 entries gave 56,069 cells, and the
first placement 60,095, of which the parking buffer alone took about 10,300
cells. ``PARK_ENTRIES`` is therefore 8, the smallest accepted size.

The first plan gave the block about 48,000 placed cells. That figure was
low for two reasons. It counted the logic at roughly the cell count of an
older library, while ASAP7 maps the same function to more, smaller cells
(the 128 x 24 multiplier alone is a quarter of the logic), and it left out
what the flow adds after synthesis: taps, the placer's repair buffers, the
clock trees and hold cells. The corrected plan counts each part at the
frozen RTL.

The synthesised netlist has 61,650 standard cells (run ``rtl-1``). A
hierarchical synthesis of the same RTL, which cannot optimise across module
boundaries and so gives 71,534 cells in all, shows where they go:

====================  ===========  ======  ==========  ======================
Unit                  Std cells    Flops   Area (um2)  Macros
====================  ===========  ======  ==========  ======================
u_multiplier          19,688       381     2,185       none
u_table (8 banks)     18,201       4,957   2,890       16 ways
u_update              8,282        1,811   1,077       none
u_park                7,971        1,215   1,034       none
u_output              5,886        2,064   964         none
u_exposure            4,090        323     447         4 register files
u_control_core        2,774        349     321         none
u_order_input         1,433        265     178         none
u_report_input        1,433        265     178         none
u_arbiter             1,268        179     158         none
u_control             429          120     58          none
u_init, top           79           10      9           none
====================  ===========  ======  ==========  ======================

To these the flow adds the parts below, with the counts that closure
expects and those of the closing layout. The expected taps and buffers are
those of release-1, the hold cells what the tree-ordered chains and the
global-route repair left on release-1's placement (trial ``groute-3``).
The final netlist leaves the taps out, and its synthesised logic is smaller
than the netlist's because placement removes the buffers that synthesis
made.

====================================  ============  =============
Part                                  Expected      ``release-2``
====================================  ============  =============
synthesised logic and macros          61,670        58,413
taps and end caps                     2,870         2,870
placement, port and scan buffers      5,400         5,608
clock buffers and dummy loads         2,800         2,843
hold cells                            2,200         2,575
total                                 about 75,000  72,309
====================================  ============  =============

The release-2 total is the final netlist's 69,439 instances and the taps.

The hold cells are the part that closure can still shrink. The rest follows
from the function and the library, and nothing is padded or cut to meet a
count.

Output buffer and credits
-------------------------

The E1 result register feeds the output FIFO, whose head word sits in the
register that drives ``delta_data``. The arbiter keeps output credits, one
for each FIFO word (``OUTPUT_WORDS``). A record, a replay and an expired
replay each take one at issue. A record that parks returns its credit from
U0, and its replay takes a new one. Control slots make no word and need no
credit. ``delta_ready`` only drains the FIFO, which can therefore never
overflow.

The loop again sets the depth. A record issued at E is loaded into the head
register at E+9 and can leave at E+10. The pop notice is registered at that
edge and counted at E+11, so the credit serves a new issue at E+12. At one
record a cycle the arbiter therefore needs 12 credits. We use 16 words, the
next power of two, which leaves four for replays issued in a burst.

When ``delta_ready`` is held low, the credits run out and the arbiter stops
issuing, and then the skid buffers fill and the ready outputs fall. A parked
report whose lookup hit meanwhile has stopped ageing, so it can't expire
while its replay waits for a credit.

Control
-------

The AXI4-Lite slave runs on ``clk_ctl`` and takes one transaction at a time,
with a read ahead of a write offered at the same edge. The registers,
counters and ``PARK_AGE`` live in the core domain. The two halves talk over a
four-phase level handshake. The control half raises a request with its
address, data and strobes held, the core half answers with an acknowledge and
its response, and each then drops its level. Every level that one half samples
is a register output of the other. ``clk_ctl`` rises on every other rising
edge of ``clk``, so a path between the halves is timed as one ``clk`` cycle.

The core half answers a register access at once. A read of a low exposure
word takes a control slot at I1 with priority over the streams, reads at E1 like a record with the same forwarding, and returns all
64 bits at E+8. The control half keeps the upper 32 bits and answers a later
read of a high word from that copy without the core. Software reads the low
word first and then the high word, so both halves come from one total.

A control reset clears the slave and its half of the handshake, and the core
keeps running with its configuration. If the request falls before the
acknowledge rises, the core half marks the request abandoned. It still lets
the slot retire, drops its result, and holds ``busy`` high until then. The
control half raises a new request only while ``busy`` and the acknowledge are
low and the core is ready, so an old readback can never answer a later
access. While the core is in reset or sweeping, the control half answers an
access that needs the core with SLVERR and raises no request.

Resets and the sweep
--------------------

``rst_n`` and ``rst_ctl_n`` are active low and synchronous to their own
clock. Every register has a synchronous reset or none, since no ASAP7 scan
flop has an asynchronous one.

A core reset empties the skid buffers, the pipeline, the output FIFO and the
parking buffer, and clears the counters and ``PARK_AGE``. When ``rst_n``
rises, ``dcr_init`` sweeps the tables for 256 cycles (``SWEEP_CYCLES``). Each
cycle it writes zero to one set of every bank and both ways at once, and to
one address of all four register files. No slot is issued during the sweep.
``core_ready`` is registered and rises a cycle after the sweep ends, and the
ready outputs and STATUS bit 0 follow, within 260 cycles after ``rst_n``
rises.

A control reset clears only the AXI slave, the control half of the handshake
and the high-word copy. The core half then abandons an access in flight as
described under Control.

No port may take a transfer while the logic behind it is in reset. Because
the resets are synchronous, a registered ready would still be high in the
first cycle of reset and accept a record that the same edge clears. Each
ready output is therefore gated by its own reset input. ``order_ready`` and
``report_ready`` are the skid's registered ready ANDed with ``rst_n`` and
``core_ready``, and the AXI ready outputs are ANDed with ``rst_ctl_n``.
``delta_valid`` is not gated. A word offered in the cycle in which ``rst_n``
falls was complete before the reset, so the risk gate may take it, and the
output FIFO is empty from the next edge on. The first placement showed that
``rst_n`` could not reach ``delta_valid``, 355 um away at the east end of the
south edge, in the 228 ps left (the path took 292 ps).

These gates make a path from each reset pin to the outputs, which is why the
resets have budgets of their own. With ``rst_n`` at 350 ps and the outputs at
500 ps, the route from the west edge to the three gated outputs on the south
edge has 1,111 - 33 - 350 - 500 = 228 ps. ``report_ready`` sits about 240 um
east of the west edge, so that net is buffered along the south of the logic
band, and ``rst_n`` is the southmost pin of the west edge. For ``rst_ctl_n`` the same sum gives
2,222 - 33 - 1,000 - 1,000 = 189 ps, for a path that stays near the west
edge.

Clocks
------

``clk`` is the 900 MHz core clock (1,111 ps). ``clk_ctl`` is the 450 MHz
control clock (2,222 ps), an edge-aligned divide-by-two from the chip clock
unit. Both are declared on their ports with aligned waveforms and timed
together, with uncertainty of 33 ps for setup and 8 ps for hold, and 5%
derates on cells and nets (10% on the SRAM cells, whose views are
typical-only). The ports on ``clk_ctl`` are the AXI4-Lite ports and
``rst_ctl_n``, and they get that clock at the boundary.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers of the port's
own clock, so they don't move with the insertion delay: the constraints
take the ``clk`` register nearest the ``clk`` mean for the ``clk`` ports and
the ``clk_ctl`` register nearest the ``clk_ctl`` mean for the AXI ports and
``rst_ctl_n``. Minimum delays are 0.

=============  ==============  ===========  ==========  ===========
Ports          Edge and layer  Clock        Input (ps)  Output (ps)
=============  ==============  ===========  ==========  ===========
``order_*``    south, M5       ``clk``      445         500
``report_*``   south, M5       ``clk``      555         500
``delta_*``    south, M5       ``clk``      555         500
``axi_*``      west, M4        ``clk_ctl``  1,000       1,000
``rst_n``      west, M4        ``clk``      350
``rst_ctl_n``  west, M4        ``clk_ctl``  1,000
=============  ==============  ===========  ==========  ===========

No figure is given for ``delta_ready``, so it takes the largest stated input
delay.

Tree plan
~~~~~~~~~

Both clocks enter on the west edge. The ``clk`` tree runs east along the logic
band. Its loads are the input registers and the arbiter in the west and middle
thirds, the mouth logic under each of the eight channels, the update pipeline
and multiplier at the centre, the exposure cluster east of centre and the
output FIFO at the delta pins. Long-lived enabled registers (parking entries,
FIFO words, write buffer entries and the configuration) hang behind ``ICGx1``
gates, one a word or entry, 53 gates in all.

The tree is built in three steps at the tree stage:

1. The tree builder builds the ``clk`` tree from the port with sink
   clustering, LVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12f``) and the
   clock wires estimated on M5. It gives each gated net a subtree of its
   own under the gate.
2. The SRAM clock pins are hung on that tree at the channel mouths. A way's
   mouth buffer is fed from a driver two levels above the nearest leaf, so
   that the ways can lead the registers, and a register file's from a driver
   beside the nearest leaf's own driver, so that it arrives with them.
3. The latency balance (``flow/clock_balance.tcl``) brings every leaf group
   to one arrival, described below.

The ``clk_ctl`` balance and the second scan stitch (see Test) follow these
three steps, so both see the padded tree.

We use LVT buffers because the insertion delay sets the skew that a given
mismatch of wire and load leaves. On the placement of release 1.1, before
any balancing, the tree builder's trees gave:

=======  ==============  ==============  ==============
Buffers  SS mean (ps)    Skew SS/TT/FF   Run
=======  ==============  ==============  ==============
RVT      448.7           82.0/57.1/49.3  ``release-5``
LVT      388.0           65.7/46.7/38.6  ``tree-A``
SLVT     355.9           64.5/46.2/38.1  ``tree-B``
=======  ==============  ==============  ==============

SLVT would buy another 32 ps of insertion and no skew, for about 1,800 more
SLVT cells on the clock, so the tree stays LVT.

The tree costs power. On the workload at TT the clock network takes
7.80 mW in release 1.2 (run ``release-8``) against 6.86 mW in release 1.1
(run ``rebuild-1.1``): 0.56 mW in the 606 pads of the balance and 0.29 mW
in LVT tree buffers where 1.1 had RVT. That is the whole of release 1.2's
0.96 mW over 1.1, whose total is the power target; registers, logic and
macros moved by 0.03 mW or less.

Causes of skew
~~~~~~~~~~~~~~

The arrivals of release 1.1's tree by group (``scripts/clock_groups.tcl`` on
the tree stage of run ``release-5``, placement estimates, mean offset from
all 11,724 registers) show where the 82.0 / 57.1 / 49.3 ps of skew at SS /
TT / FF came from:

=====================================  =========  =====  =====  =====
Group                                  Registers  SS     TT     FF
=====================================  =========  =====  =====  =====
``u_control_core`` response gate       65         -24.1  -14.9  -10.4
``u_park`` entry gates                 1,010      -15.2  -10.9  -8.9
``u_table`` write-buffer gates         3,289      -8.3   -6.5   -5.7
ungated registers                      5,296      +4.7   -0.4   -2.2
``u_output`` word gates                1,920      +9.4   +17.3  +19.5
=====================================  =========  =====  =====  =====

The tree builder puts the 53 gates on a tree of their own, builds each
gated net's subtree alone and balances the two only by level count. A gated
group therefore lands early or late as a whole, by its subtree's depth (8
to 12 cells from the port against 13 for the ungated registers) and by the
length of its trunk. The output word gates sit at the east end, at the far
end of the gates' tree, and are late. Inside the write-buffer gates the
spread is by bank: bank 1's groups came 37 ps early at SS and bank 2's 21
ps late. The ungated registers under banks 6 and 7 hang on leaves fed by
one long net and came up to 44 ps late at SS. Each of these is a whole
group early or late, so it can be mended at the group's root.

Latency balance
~~~~~~~~~~~~~~~

After the tree and the mouth buffers, every leaf group (the sinks of one
leaf net) is timed at SS, TT and FF, as the middle of its earliest and
latest sink over up to 16 sinks. The aim at each corner is the latest
register group at that corner, and for the ways that aim less the ways'
lead. A group can take as many pads as keep it within a small tolerance of
the aim at every corner (4, 3 and 2 ps at SS, TT and FF), so a pad never
makes a group the latest at any corner. A pad goes in front of the highest
tree node whose whole subtree can take it, so a pad ahead of a gate serves
all of its registers, and one ahead of the output word gates' branch all
1,920.

The pads are ``BUFx2`` cells. Coarse pads (RVT), about 27 / 19 / 14 ps at
SS / TT / FF, go in first; fine pads (SLVT), about 15.5 / 11.5 / 9.3 ps,
then fill in. The pad delays are measured on the pads in place after each
round, and the rounds repeat on the new timing until no group can take
another pad. The aims are fixed from the first timing, so a group that a
pad takes past the aim within the tolerance does not move the aim for the
others. A pad
also takes its node's input load off the net above, which speeds up the
node's siblings, and the next round finds those short. A leaf whose own
sinks spread by more than 5 ps at FF is split first: its early half gets a
fine pad of its own.

The residue is a matter of shape. A pad adds cell delay, which grows by
about 1.9 times from FF to SS, while a long trunk adds wire delay, which
does not. A group with more wire than the others cannot be brought to the
aim at SS and FF at once. After the balance, the output word leaves still
come about 21 ps early at SS while on time at FF, and some write-buffer
leaves of bank 5, 15 cells from the port, come late at SS and on time at
FF (tree-stage trial ``tree-E``). The balance leaves such a group early at
the corner where it cannot be mended rather than late at another.

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins are taken off the macro tree, since the builder would
put the 24 pins on a macro tree of their own. The ways stand upside down
(see Macro row), so a way's clock pin is on M4 0.4 um above the macro's
south edge, at the channel mouth. Each way gets its own buffer in the top
logic row under its clock pin, and a short leaf to the pin with a wide rule
on M5 and M7. A register file's clock pins are at its north end, under the
mouth gap, so its buffer stands in the rows above it. Hung directly on a
leaf's input net, the mouth buffers of banks 6 and 7 loaded the far end of
an 80 um net, and that net's leaves and ways came 40 to 50 ps late (run
``cts-3``), so each mouth buffer has a driver of its own that hangs on the
tree above. The first tree, with the ways upright and the clock pin 84 um
up the channel, gave 163 to 165 ps of slew at TT and clocked the ways about
150 ps late (runs ``cts-1`` and ``route-1``). The slew at every SRAM and
register-file clock pin is checked in the clock tree run record and by
sign-off.

The ways lead the registers by up to 30 ps at FF (55 at SS, 40 at TT), and
the register files arrive with the registers. The lead comes from hold.
Every way input has a hold time of 50 ps in the kit's view, flat over the
slews that occur, and the timing adds 8 ps of uncertainty. The launching
flops (all ``SDFHx1`` RVT) give 35.6 to 38.0 ps of clock to QN at FF, and
the shortest data paths to a way's write data take about 46 ps. With the
way clocked with the registers that is about 10 ps short at the median pin
and 38 ps at the worst, since the pins sit at the far end of the mouth and
arrive some 20 ps after their launching flops. Release 1.1 mended that
with 2,787 hold cells at the SRAM inputs, 2,608 of them at the ways' write
data (``scripts/hold_buffers.tcl`` on run ``release-5``), out of 3,334
hold cells in all.

A lead of L at FF raises the hold slack of every way input by L. Measured
on release 1.1's final database with all hold cells set to zero delay, 2,048
write-data pins, 128 address pins and 32 enables were short of the 23 ps
that global route repairs to at the SRAM inputs (8 ps plus 15 ps for the
step to extraction, see Hold) as follows:

=========  ==============  =============  ==========
Lead (FF)  Write data      Address        Enables
=========  ==============  =============  ==========
0          2,038           128            32
30         1,134           54             5
45         about 400       about 6        about 1
50         165             0              0
=========  ==============  =============  ==========

A lead costs setup into the ways at SS and gains it on the read paths out
of them. Without hold cells the ways' worst setup at SS is 235.6 ps on write
data and 288.8 ps on addresses, and the read paths into the B1 registers
have 17.4 ps, so the lead costs the inputs nothing that matters. The read
paths' hold at FF (191.8 ps, from the SRAM's 218 ps of clock to output)
takes it easily. The lead is made of the tree's own levels, and a level
skipped is partly paid back in trunk wire, whose delay does not shrink at
FF. On the release 1.1 placement, drivers two levels above the leaf's
driver gave the ways 17 to 52 ps of lead at SS and -4 to 30 ps at FF
(trial ``tree-C``); three levels gave 31 to 51 ps at SS but only 1 to
20 ps at FF (trial ``tree-F``); and five levels, where three drivers served
all sixteen ways over long trunks, left the ways late (trial ``tree-G``).
The drivers therefore hang two levels up, and the balance pads a way only
as far as its aim of 30 ps at FF (40 at TT, 55 at SS). In the closing run
of release 1.2 (run ``release-6``) the ways lead the registers' mean by 3
to 35 ps at FF and 25 to 62 ps at SS, and the SRAM inputs needed no hold
cell after the tree stage and 293 after global route, against 1,635 and
2,787 in release 1.1.

The register files cannot lead. Their write data carries the block's worst
setup path at SS (2.7 ps in release 1.1, from the read-modify-write of the
exposure update), and without hold cells their inputs hold at FF with
12.1 ps or more on write data and -9.3 ps on three read addresses.

``clk_ctl``
~~~~~~~~~~~

The ``clk_ctl`` tree is small (the AXI slave and the control half) and
would arrive early, so LVT ``BUFx4`` buffers at its root delay it to the
mean insertion delay of the ``clk`` registers at FF. The ``clk`` tree
carries more wire than the ``clk_ctl`` tree and its buffers, so the two
part at the other corners. Struck at SS, as up to release 1.1, the balance
left ``clk_ctl`` 29 ps early at FF in release 1.1 and 24 ps early in trial
``tree-G``, and the crossings from ``clk_ctl`` to ``clk`` took hold cells
there. Struck at FF, ``clk_ctl`` comes late at SS instead, which costs the
crossings from ``clk_ctl`` to ``clk`` setup at SS, where they had 68.8 ps
(release-2), and those from ``clk`` to ``clk_ctl`` hold at SS, where they
had 76.2 ps. The crossing slacks of each release are given below. The first buffer also relieves the port's driver and reads short
of the others, so the buffers go in over a few rounds, each measuring the
step again, and the last goes in only if it halves the gap. In one trial
that added them all from the first buffer's step, ``clk_ctl`` came 87 ps
late at SS (tree-stage trial ``tree-C``). What remains between the two
clocks is timed like any skew, both ways.

Skew
~~~~

The skew target follows from hold. Two flops on one leaf, with the first's
QN wired straight to the second's D or SI, have 23 to 41 ps of hold slack
at FF: 36 to 50 ps of clock to QN against 1 to 5 ps of hold time and 8 ps
of uncertainty (run ``cts-3``). Such a link between two leaves survives up
to about 20 ps of skew at FF without a hold cell. We therefore aim for 20
ps over all ``clk`` registers at FF, which is about 25 ps at TT and 35 ps
at SS, where every delay is longer.

Release 1.1's tree gave 82.0 ps at SS, 57.1 ps at TT and 49.3 ps at FF over
11,724 registers (run ``release-5``), for the causes in the table above.
The balanced tree meets the three targets at the tree stage on placement
estimates (31.4, 19.1 and 17.3 ps, trial ``tree-F``), and so does the
tree stage of release 1.2's closing run (32.6, 19.3 and 18.0 ps, run
``release-8``). On that run's final database with extracted parasitics
the spread is 48.5, 28.9 and 24.0 ps, so the target is missed there.
Every register arrives about 32 ps earlier than the estimate at SS, but
the gated groups do not move together. The output word gates gain 8 to 9
ps on the mean and the write-buffer gates of banks 4 and 5 lose 5 to 12
(bank 5's second buffer goes from 7.0 to 19.3 ps late). The balance aims
each group on the tree stage's estimate, with every clock wire on M5,
while the routed clock nets take M4 to M7 and detour round the macros.
Holding the target on the final database needs the balance on routed
clock parasitics. Global route's estimate does not give them: over the
12,491 endpoints in both of release-8's hold dumps at FF (global route and
routed; ``scripts/hold_step --groups``), the capture clock came 34.9 ps
earlier on extraction on average; the output word gates' registers came
4.4 ps earlier than that average and the ungated registers 2.0 ps later
than it, 6.4 ps apart, against 8.6 ps apart from the tree stage's
estimate to extraction (``scripts/clock_groups.tcl`` on both databases).
A balance at global route would remove about a quarter of the groups'
offsets; the rest needs a clock ECO on the extracted routed database.
Three probes on release-8's databases (``clock-eco.rst``) bound that
ECO. Pads change the connections of the nets above them, whose extracted
parasitics the timer then drops, so the balance run on the routed
database without a new extraction each round chased trunks with no wire
and did not converge. Swapping tree buffers between flavours keeps the
extraction valid but moves a buffer by one or two ps, and fourteen such
swaps took the skew only from 48.5 / 28.9 / 24.0 to 42.6 / 27.4 /
24.0 ps. One routed and extracted round of 188 pads made it worse
(50.2 / 32.3 / 27.9 ps) and left 1,384 router markers: the pads went
where the legaliser found room, their trunks were routed again with other
lengths, and two flops next to pads lost their pin access. Such an ECO
needs free sites kept beside the tree's nodes from placement on, and pad
delays measured after routing.

The insertion delay follows from the same structure. A register sits 13 to
15 cells from the port: the root buffer, the builder's levels of LVT
``BUFx8`` and ``BUFx12f`` on M5 wire, the leaf buffer and, behind a gate,
the gate and its subtree. Such a stage takes about 30 ps at SS with its
wire (388.0 ps over 13 cells for the unbalanced LVT tree, trial
``tree-A``), and the balance lifts every group towards the latest, which
adds about 17 ps to the mean. We therefore expect about 405 ps at SS,
against 448.7 ps in release 1.1, and ``clk_ctl`` follows the ``clk`` mean
at FF.

Hold
~~~~

Hold is repaired twice. Global route repairs it on its own parasitics with
8 ps of margin at SS, TT and FF, 15 ps more at the SRAM inputs (40 ps
more at the ways of banks 6 and 7, see Hold cells by what they protect)
and 10 ps more on the paths from ports, with the HB delay cells freed for
it alone;
detailed routing starts only with hold above -5 ps. The routed ECO
(``flow/eco.tcl``) then mends what extraction shows, to a margin of 3 ps at
every corner: first by slower flavours on the short paths where setup
allows, then by HB4 delay cells in routed rounds. Each round gives every
endpoint short of the margin as many cells as its worst residual over the
three corners needs, at the least delay of one cell at that corner (60, 40
and 28 ps at SS, TT and FF, below the kit's tables at light load), unless
setup at SS leaves no room; routes them; extracts again; and repeats the
setup swaps if the new wires cost setup. It stops when hold meets the
margin at every corner or after three rounds, and a stage that ends short
of it says so in a line beginning ``eco: HOLD SHORT``.

The ECO's own passes over router markers route again only the nets that a
marker names, on their old guides, and can draw the same wires again (run
``release-11``: the same 18 markers after each pass). A stage after it
(``flow/markers.tcl``) takes the markers that the ECO leaves, removes the
wires of every signal net with a pin on a standard cell within 2 um of one
(4 um in a second pass), gives them new guides and routes them again. It
then extracts and moves cells on the paths within 5 ps of setup at SS to a
faster flavour, since sign-off read the worst setup 3.2 ps below the ECO's
figure in that run, and undoes a round that takes hold below zero.

The step from global route to extraction was measured endpoint by endpoint
(``scripts/hold_step`` on the dumps that both stages write; global route of
run ``groute-4``, extraction of its routed database in run ``corr-1``).
Most endpoints move by a few ps either way; the losses reach 34 ps at SS,
26 at TT and 21 at FF, on three kinds of endpoint:

* a scan link between clusters, ``u_table`` bank 7 ``buffer_entry[144]``
  to ``u_exposure.word[44]`` SI, whose capture clock came 50 ps earlier on
  extraction than in the global-route estimate at SS (32 at FF), and its
  launch clock and data together 84 ps earlier;
* SRAM inputs of bank 0 (up to 20 ps at FF, address and write data alike);
* paths from ports into the input and control registers (up to 23 ps at TT).

The capture clock delays of all endpoints fall by 30 to 50 ps from the
estimate to extraction, so the estimate of the clock wires on global
routes is slow, and unevenly so between regions of the tree: that, more
than the data wires, is the step. The larger margins of the SRAM inputs
and port paths are set as a larger hold uncertainty on the capture clock
pins of the class, for the repair alone. They cost setup: SS setup after
global route fell from -4.9 to -49.3 ps (run ``groute-4``; -49.3 ps too
with the SRAM inputs alone, run ``groute-5``), since delay cells landed on
the report inputs and on the SRAM address paths, and a delay cell driving
the long wire to an address pin took 209 ps on extraction (-39.4 ps at SS
on the routed database). The routed ECO's faster flavours won that back
(+7.6 ps with 106 swaps, run ``eco-1``), and the routed database left
only 3 endpoints short of the ECO's margin, all scan links, against 13
missing at FF in sign-off (122 on the flow's reading of the time) with one
margin of 8 ps (release-2). The scan-link class keeps the common margin: its
step is one link between clusters, which the ECO mends.

The worst paths are the direct scan links, a flop's QN wired to the next
flop's SI with no cell between: the flavour swaps find no cell that can
move on them (run ``eco-1``: 6 registers and no other cell on the short
paths), and only a delay cell mends them. In release-2 the swaps moved 268
cells and mended the total at FF but not the worst, for the same reason.

In the closing run of release 1.1 (run ``release-5``) global route left
hold at +8.0 ps at FF and setup at -26.6 ps at SS; extraction read -7.5,
-6.9 and -11.0 ps of hold at SS, TT and FF, on one endpoint, and -37.5 ps
of setup at SS. The ECO moved 88 cells to a faster flavour (SS setup
+2.7 ps), put one delay cell at that scan link and routed it in one round.
Sign-off then read hold +8.1, +8.3 and +3.3 ps at SS, TT and FF and setup
+2.7 ps at SS, in both modes: SIGNOFF PASS.

Hold cells by what they protect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_buffers.tcl`` follows each hold cell forward through
buffers, logic and other hold cells to the endpoints that it protects, and
classes it by them: a flop's D, a flop's SI, an SRAM or register-file
input, an output port, or several of these (mixed). Most cells sit on an
input of the AND-OR gate ahead of the endpoint rather than on the endpoint
pin (2,274 of release 1.1's 3,334).

=====================  =========  =========  =========  =========  =========  =========
Class                  1.1 tree   1.1 grt    1.1 final  1.2 tree   1.2 grt    1.2 final
=====================  =========  =========  =========  =========  =========  =========
flop D                 210        337        337        173        288        288
flop SI                72         193        194        18         136        138
SRAM input             1,635      2,787      2,787      0          777        777
mixed                  6          16         16         3          11         11
all                    1,923      3,333      3,334      194        1,212      1,214
=====================  =========  =========  =========  =========  =========  =========

Release 1.1 is run ``release-5`` and release 1.2 run ``release-8``. The
SRAM inputs rose from release-6's 293 at global route to 777 once the ways
of banks 6 and 7 took 48 ps of margin (see below).

The SRAM inputs follow from the ways' lead. Every way input needs 50 ps of
hold in the kit's view plus 8 ps of uncertainty, against 35.6 to 38.0 ps of
clock to QN and at least 46 ps of data at FF, so a way pin holds without a
cell unless its clock comes more than about 24 ps after its launching flop.
Global route asks 23 ps more (8 ps margin and 15 ps for the step to
extraction). On the global-routed database of release 1.2, with every hold
cell set to zero delay, 361 of the 2,528 timed SRAM and register-file
input pins are short of that at FF (352 way write-data pins, 9
register-file addresses), 1 at TT and none at SS, and the repair put 298
cells in front of them, one cell often serving the same pin of both ways.
The ways' clock now comes 17 ps before its launching flops at FF without
derates (median over the way pins), where in release 1.1 it came 20 ps
after them.

On release 1.2's final database with its extraction (run ``release-8``,
``scripts/hold_need.tcl``, every hold cell at zero delay), 184 of these
pins miss sign-off's hold at FF and none at TT or SS. 183 are at the ways
of banks 6 and 7 (worst -11.8 ps) and one is a register-file input (-9.6
ps). One cell each would mend them, against the 777 that global route put
in front of SRAM inputs. Global route repairs every pin within its margin
(23 ps, and 48 ps at those four ways), which has to cover the step to
extraction measured in release-6, and most of those pins end well above
zero. Taken as the way's late arrival against its launching
register's early one, which is the pair that the hold check compares, the
ways' clock comes a median of 3.2 ps before the register's at FF without
derates (31.9 ps before to 17.9 ps after).

The flop classes did not fall as far, and the paths from the ``clk`` input
ports set a floor under them. Their minimum input delay of 0 counts from
the register nearest the mean arrival, which the hold check takes at its
early arrival, while the capturing register is taken at its late one.
With the 5% derates the two clock paths part by a tenth of the insertion
delay, about 24 ps at FF, and the capturing registers sit a few ps after
the mean besides. On the final database of release 1.2 (run
``release-8``) the report input ``report_data[84]`` to
``u_report_input.skid_slot[76]`` has its reference at 221.0 ps and its
capture clock at 258.7 ps at FF (232.6 and 246.3 ps before the derates),
so with 8 ps of uncertainty and 2.1 ps of hold time the 30.5 ps of input
buffer, wire and AND-OR gate leave it 17.3 ps short without its hold
cell. The two clock paths share the tree down to ``clkbuf_0_clk_regs``,
but the reference is a budget point rather than a launching register, and
the timing gives no reconvergence credit between them (0.00 ps).
``scripts/hold_need.tcl`` with every hold cell at zero delay counts the
pins that miss at margin 0:

=====================  ==================  ==================
Class                  tree stage, FF      final, FF
=====================  ==================  ==================
paths from ports       172 (worst -25.4)   173 (worst -31.7)
flop SI from a flop    16 (worst -8.2)     49 (worst -11.2)
flop D from a flop     0                   0
=====================  ==================  ==================

The 172 port pins are 168 distinct ports, so about 170 cells are needed
whatever the tree does, against a target of 177 for every flop D and SI
cell together. Two trials led the port registers' leaf groups at the tree
stage of release-8's placement (``flow/clock_balance.tcl`` given the
registers within 40 ps of hold on a path from a ``clk`` input port, 517 of
them in 106 leaf groups):

* one coarse pad less than the other groups (lead 26 / 18 / 14 ps at SS /
  TT / FF, trial ``tree-I``): flop D cells after the tree fell from 173 to
  76 and the port pins that need one at FF from 172 to 64, but these
  groups lean on wire more than on cells, so at SS they fell below every
  other group, and the tree stage's skew rose to 43.6 / 33.2 / 28.2 ps;
  the global route stage then stopped on two gcells of its router's
  congestion report, a gate that from release 1.3 on leaves such gcells to
  the router's own per-layer verdict (run ``release-9``);
* the registers' mean (lead 7 / 3 / 7 ps, trial ``tree-J``): skew 31.1 /
  21.2 / 19.9 ps, within the target, and flop D cells 160 against 173.

With this tree's insertion delay the flop hold-cell target and the skew
target cannot both be met: the port cells go away only where the port
registers lead the others by about 25 ps at FF. A lower insertion delay
at FF would shrink the derates' share, which needs a shallower tree than
this one. The SI links gain cells at global route (18 after the tree, 138
on the final database) where the chain order, taken at FF on placement
estimates, meets the derate on the unshared parts of the two clock paths
(review row 16), and the global-route margin of 8 ps, which covers the
step to extraction, places cells that extraction shows were not needed
(49 SI pins miss without them).

The step from global route to extraction (see Hold) is larger at the ways
of the east end now that they lead. In the closing run of release 1.2 that
stopped in the routed ECO (run ``release-6``), 415 way write-data pins that
global route had left above its margin missed hold at FF on extraction, by
up to 15.8 ps, all of them at the ways of banks 6 and 7. Pin by pin,
over the SRAM pins within 40 ps of hold at FF in both of that run's
endpoint dumps (global route and routed):

=========================  ==============  ===================  ===================
Ways                       Pins in window  Hold lost (ps)       Capture clock (ps)
=========================  ==============  ===================  ===================
banks 0 to 4               653             6.2 to 20.1          18.8 to 26.1 earlier
banks 6 and 7              445             26.9 to 43.9         3.5 to 6.3 earlier
register files             8               1.6 to 13.2          19.7 to 27.9 earlier
=========================  ==============  ===================  ===================

The data to every way came about 37 ps faster on extraction than in the
global-route estimate, and so did the launching flops' clocks; the clocks
of the ways of banks 0 to 4 came 19 to 26 ps earlier too, but those of
banks 6 and 7 barely moved. The stage that differs is the trunk from a
way's mouth driver to its mouth buffer. On release-8's global route and
its extraction (the flow's timing on each, one path a way at FF), every
other stage of the clock paths runs 5 to 30% faster on extraction, but
the trunk and mouth buffer of bank 6's way 0 take 63.0 ps against 41.6 ps
estimated, and bank 0's 55.5 against 47.2, while the trunk's wire
capacitance falls (``macro_clock_trunk_5``, 25.1 to 19.8 fF): the
estimate misses the trunk's resistance, more so on the long trunks to the
east. The layers that the router gave those trunks were not read. Taken
at the pins, the way clocks of banks 0 to 4 came 19 to 25 ps earlier on
extraction at FF, those of banks 5 to 7 only 7 to 13 ps, and the
registers' mean 33.1 ps (macro clock pins read on both databases). Global
route
therefore repairs the pins of those four ways to 48 ps (40 ps more than the common margin), which leaves 4 ps
after the worst step, above the routed ECO's margin of 3; the other SRAM
inputs keep 23 ps. A margin of 48 ps at every SRAM pin would have put
1,774 pins short at FF on release-6's global route rather than the four
ways' pins, and the routed ECO that mended the 415 pins instead rerouted
4,390 nets around its cells and did not finish (run ``release-6``).

Extraction correlation
~~~~~~~~~~~~~~~~~~~~~~

The flow's timing on a routed database and sign-off's ``slack`` check
were compared on one database (run ``corr-1``, the routed database of
``groute-4``), endpoint by endpoint over every endpoint within 40 ps of
hold at SS, TT and FF (sign-off's worst slack to 0.01 ps, the flow's to
0.1 ps):

=================================================  ========  ========  ========  ==========
Reading                                            SS hold   TT hold   FF hold   SS setup
=================================================  ========  ========  ========  ==========
sign-off ``slack``, one corner a session           -5.36     -5.15     -9.40     -39.37
flow: parasitics read for each corner, then SDC    -5.4      -5.1      -9.4      -39.4
flow: sign-off's own parasitics, as above          -5.4      -5.1      -9.4      -39.4
flow: parasitics read once for all corners         -5.4      -6.4      -10.0     -39.4
=================================================  ========  ========  ========  ==========

* The flow's extraction and sign-off's give the same slack on every one of
  19,978 endpoint-corner pairs (largest difference 0.00 ps): extraction is
  not a cause.
* Parasitics read once, as the ECO and final stages did up to release-4,
  give TT and FF the slow corner's reduced wires: the capture clock comes
  5 ps later at TT and 10 ps later at FF, the data 6 and 13 ps later, and
  the hold of single endpoints moves by up to 2.5 ps either way. Read with
  ``read_spef -corner`` for each corner, they give sign-off's figures.
* The constraints pick the register nearest the mean clock arrival, from
  which the port budgets count, when they are read. Read before the
  parasitics, they pick it on arrivals without wires, and the port paths
  move by up to 2.7 ps. The ECO and final stages now read the parasitics
  first, as sign-off does.
* Sign-off picks that register in each corner's session, the flow once
  for all three: 12, 39 and 153 port paths at SS, TT and FF differ by up
  to 1.4 ps, and only those.

The ECO's hold margin of 3 ps covers that last difference. The clock
reconvergence, the SRAM derates and the corners that each session loads
made no difference here: with the two fixes above, every endpoint but the
port paths agrees to 0.05 ps.

Test
----

Every flop becomes a scan flop, in 16 chains balanced to within one flop. With
about 11,000 flops a chain holds about 690 and shifts in 3.5 us. In
``shift`` mode ``scan_en`` is 1 and both clock ports carry the 200 MHz test
clock (5.0 ns). The scan ports stand in the RTL, with ``scan_out`` tied low
until the flow stitches the chains after placement.

The chains are stitched twice. The scan stage stitches them by location so
that placement sees them, and the tree stage stitches them again once the
leaf clusters and their arrival times are known (``flow/scan_order.tcl``).
The flops are cut into 16 tiles of equal count, four rows of four, keeping
each leaf cluster whole where a cut allows, and each tile is a chain. A
chain visits its clusters from the latest-clocked to the earliest (fast
corner), nearest neighbour within a cluster, so a link that leaves its
cluster always launches later than it captures. Such a link gives up at
most the tree's skew of setup, which the 5 ns shift period and the 1.1 ns
functional period both cover. The first order, by location alone, joined
neighbouring clusters clocked up to 74 ps apart and took 4,912 hold buffers
on SI pins; the tree order leaves 46 (run ``cts-3``).

The ``SDFH`` scan flops have only QN, so the data inverts at every flop and
the scan shift simulation expects that. The ``clk_ctl`` flops sit at the
west edge and end their chain, behind a lockup latch on the ``clk`` side,
since the two trees differ in insertion delay in shift mode. The latch
opens on a falling ``clk`` edge, which no rising ``clk_ctl`` edge meets. The clock gates
take ``scan_en`` as their test enable, so gated flops shift with the others.

No tester figure is given for the scan ports, so half of the 5.0 ns period
goes outside the block at each end. ``scan_in`` and ``scan_en`` have an input
delay of 2.5 ns and ``scan_out`` an output delay of 2.5 ns. The other 2.5 ns
cover the first and last link of a chain, at most a core width from the west
edge.

Power grid
----------

The chip grid reaches the block as M7 strap pins. The stack has no metal
above M7, so the chip can join a strap only at its ends, and the straps run
to the north and south edges for that. Sign-off's IR analysis feeds each
rail at those ends, 66 points. The limit is 3% of the 0.7 V supply, 21 mV,
on each rail, and it covers the chip grid's own drop to the strap ends as
well as ours.

The current is set by the SRAMs. Sign-off's IR analysis loads each register
file with 6.8 mW and each way with 5.6 mW on the workload, more than the
1.8 and 3.0 mW that the specification's power figures give for the macros
alone, and we size for the larger figures: 9.7 mA in a register file's
8.36 x 33.6 um and 8.1 mA in a way's 16.72 x 84 um, about 35 and 6 uA/um2,
against about 1.5 uA/um2 for the logic (144 mW in all at TT, run
``release-1``). The first grid, one mesh sized for a uniform 2.9 uA/um2,
dropped 161 mV at the register files, where only three M5-M6 vias and no
M7 strap reached each of them (run ``release-1``).

An SRAM's supply is a set of horizontal M4 stripes at 0.768 um. Each macro
gets a grid of its own that carries the current up to M7 in full stacks:
M5 straps at 2.7 um across the stripes, M6 straps at 5.4 um across the M5
straps, and the core's M7 straps over it. The core mesh sets its M7 and M6
pitch to 10.8 um, so that every macro, the 8.36 um register files included,
has an M7 pair over it (``flow/pdn.tcl`` checks this) and no M6 strap runs
more than 5.4 um to M7. M6 and M7 cross the channels, and only M5 stays
out of them, since the way pins turn down the channel on M5.

=======  ========  =========  ============================================
Layer    Width     Pitch      Where
=======  ========  =========  ============================================
M1, M2   0.018 um  0.54 um    cell rails, logic band
M5       0.12 um   10.8 um    logic band, outside the channels
M5       0.12 um   2.7 um     over each SRAM
M6       0.288 um  10.8 um    whole core
M6       0.288 um  5.4 um     over each SRAM
M7       0.288 um  10.8 um    whole core; block pins, 33 a rail
=======  ========  =========  ============================================

The pitch is the pitch of one VDD and VSS pair. Vias between M6 and M7 take
a cut pitch of 0.34 x 0.08 um, since the default array breaks the kit's V6
spacing. The macro grids keep a halo of 0.5 um, half the rows' clearance:
with 1 um, the core's M5 straps stopped one rail short of every macro and
the last rail under the macro row fed sideways (21.7 mV on VSS, run
``ir-1``).

For a register file, the drop adds up from its M4 stripes: about 0.1 mV in
132 V4 cuts, 1.4 mV in its three M5 straps between M6 feeds 5.4 um apart
(96 uA a micron each, 3.86 ohm/um), some 6 mV in 18 single V5 cuts, and 4
mV in six M6 straps that each carry 1.6 mA to the M7 pair above. A way
spreads its 8.1 mA over six M5 straps, 16 M6 straps and two M7 pairs, about
a third of that. The logic band, at about 1.5 uA/um2, drops under 1 mV in
the rails and some 3 mV in the M5 and M6 mesh at 10.8 um.

Sign-off's ``ir`` check on the release-1 layout with this grid drawn over it
(run ``ir-2``) gives:

==================  ============  ============
Node                VDD           VSS
==================  ============  ============
register files      9.7 mV        8.0 mV
ways                1.5 mV        1.5 mV
cells, median       1.5 mV        1.5 mV
cells, 99th pct     4.5 mV        4.6 mV
cells, worst        15.4 mV       14.6 mV
check               2.20%         2.09%
==================  ============  ============

The worst cells are clock buffers at the end of the rows west of a
register file (x = 251 um), where the rails reach one M5 strap only.

Those figures hold every point of the M7 pins at the supply. Fed only at
the strap ends, the current has to run along the straps, up to 90 um, and
the drop along a strap with an even load grows with the square of the
length between feeds. Each 0.288 um strap has about 1.4 ohm/um and carries
about 6.3 mA, which gives close to 190 mV at mid-length by hand. Sign-off's
check on release-9's layout gives 179 mV on VDD and 169 mV on VSS (25.6%
and 24.1%), worst at the register files. Run ``ir-3`` drew heavier grids
over that layout: M7 straps of the widest legal width, 0.544 um, twice as
many, gave 9.3% and 8.9%; M7 almost wholly given to the grid, with M5
straps of 0.984 um at 5.4 um, gave 3.04% and 2.93%, with no M7 left for
signals and nothing of the 3% left for the chip. With feeds at the strap
ends alone the target cannot be met on this stack, so it stays open. To
meet it the block needs feeds along every strap at most about 30 um apart,
which takes a supply layer above M7 (integration notes, Supply pins and IR
drop). The release keeps the grid above, which leaves M7 to the signals
that need it.

Floorplan
---------

The outline is derived from the area at 52% starting utilization. The
placement check measures utilization on the scan-mapped netlist with taps, as
(cells + taps + macros) over the core, so we size from the same figure. The
first synthesis still has plain flops, and the sizing adds the difference to
each ``SDFH`` twin (about 0.073 um2 a flop, some 800 um2 in all).

====================================  =====================================
Figure                                Value
====================================  =====================================
macro area                            16 x 16.72 x 84.0 um plus
                                      4 x 8.36 x 33.6 um = 23,595 um2
cell area (estimate, scan flops)      11,000 flops at 0.3645 um2 and
                                      37,000 other cells at 0.09 um2,
                                      about 7,340 um2
taps                                  about 5,700 at 0.029 um2, 170 um2
core at 52%                           31,100 / 0.52 = 59,810 um2, and
                                      59,904 um2 in whole rows and sites
core and die                          core 348.3 x 172.0 um, die 352.6 x
                                      176.3 um with a margin of 2.16 um
macro row                             16 x 16.72 um plus 8 channels of
                                      9.0 um = 339.5 um
width check                           348.3 um against 339.5 um, 8.8 um
                                      spare
====================================  =====================================

The die is the 2:1 rectangle, and the core is inset by 2.16 um (8 rows and 40
sites) on each side. With ``PARK_ENTRIES`` at 8 the synthesized netlist has
58,618 cells after the mapper's buffers are removed, 11,821 of them flops, in
8,145 um2, plus 862 um2 when the flops become scan flops and 99 um2 of taps.
The core then comes out at 356.94 x 176.31 um (die 361.26 x 180.63 um) at
52.0%, 17.1 um wider than the macro row (run ``place-3``).

The sizing script fails when the core is narrower than the macro row, and the
floorplan is then redesigned. The utilization is never changed to make room.
The row needs no clearance, since the outer ways turn their backs to the core
edges. The check fails when the scan-mapped cell area is below about 5,750
um2, some 22% under the estimate. Sized from plain flops, the core would still
be 344 um wide and the row would fit, but the block would start at 53.2%
instead of 52%. With ``PARK_ENTRIES`` at 8 the core is about 345.7 um wide at
the estimate, and at 32 about 354.2 um, so every accepted size passes at the
estimated cell area.

Macro row
~~~~~~~~~

The 16 ways fill a row along the north edge, flush with it and centred in the
core. Each bank is a facing pair. Way 0 is turned (R180, pins east), then
comes a channel of 9.0 um with no standard cells, then way 1 (flipped, MX,
pins west). Bank 0 is westmost, and pairs abut back to back, since no pins
face there.

Both ways stand upside down so that the clock pin, which the LEF puts at the
top of the pin edge, comes 0.4 um above the macro's south edge, at the
channel mouth beside the logic band. Upright, the clock pin was 84 um up the
channel: its wire, at about 20 ohm/um on M4 and M5, gave 163 to 165 ps of
clock slew at TT against the 60 ps limit, and clocked the SRAMs about 150 ps
after the registers that feed them, which broke hold at their data inputs
(runs ``cts-1`` and ``route-1``). Turned, the clock, enable and address pins
lie in the bottom 4 um, the write data in the next 40 um and the read data in
the top 40 um.

Only M5 to M7 cross the row. M5 and M7 run north-south and M6 east-west, and
M6 and M7 also carry the grid. A mouth of 9 um has about 430 usable tracks on
M3, M5 and M7 at the platform's layer adjustment of 0.25. A pair has 256 read
data nets and about 140 request nets, which would fill it to over 90%. The
request nets, nearest the logic, use the mouth, which fills it to about a
third; the read data nets run north over the pair on M5 or M7 and turn into
the channel on M6 at their pin rows, 44 to 84 um up. Congestion at the mouths
is judged at global route with the congestion map.

Logic band
~~~~~~~~~~

The logic band is the southern 88 um. Each bank's mouth logic (B0, B1, the
write buffer and the clock buffers of its ways) sits under its channel. The
exposure store is two facing pairs of register files at the top of the band,
under the back-to-back joints of banks 4 and 5 and of banks 5 and 6, where no
channel opens. A gap of 10.8 um under the row lets the mouth logic of banks 4
to 6 spread past them. The input registers sit at their pins, the arbiter
between the order and report groups, and the parking buffer between the
arbiter and the centre. The update pipeline and the multiplier sit at the
centre, the output FIFO at the delta pins, and the control unit at the west
edge. Rows narrower than 14 um beside a macro are removed, since they get no
taps.

Pins
~~~~

The south edge abuts the message router and carries the three streams on M5 in
the router's order. From west to east the pins are ``order_data[0]`` to
``order_data[127]``, ``order_valid`` and ``order_ready``, then the same for
``report_*`` and for ``delta_*`` (with ``delta_valid`` before
``delta_ready``). The pitch is 0.864 um, 18 M5 tracks. A group of 130 pins
spans 111.5 um and is centred in its third of the edge, which is 117.5 um
wide.

The west edge carries 145 pins on M4 in its lower half, at 0.48 um (10 M4
tracks), which makes a span of 69 um. From the south they are ``rst_n``, ``clk``,
``clk_ctl`` and ``rst_ctl_n``, the three AXI ready outputs, then the
AXI4-Lite channels in the order of write address, write data, write
response, read address and read data (each bus LSB first, then valid and
ready), then ``scan_en``, ``scan_in[0]`` to ``scan_in[15]`` and
``scan_out[0]`` to ``scan_out[15]``.

Budgets
-------

=====================  ========================================================
Budget                 Figure
=====================  ========================================================
exposure loop          635 ps of the 1,078 ps left after uncertainty, and 795
                       ps with an RVT adder
bank to centre         bank 0's mouth is about 150 um from the centre and 40 um
                       above it, one buffered cycle from B1 to B2
issue to bank 7        about 270 um from the arbiter to the farthest mouth,
                       one buffered cycle from I1 to B0
reset to ready         228 ps for ``rst_n`` to ``report_ready``, about 240 um
latency                11 cycles of the 12 allowed
throughput             one record per cycle, with 3 bank credits against a
                       9-cycle loop and 16 output credits against 12
power                  144 mW at TT on the workload, 117 mW of it in the
                       SRAMs as sign-off loads them (run ``release-1``)
IR drop                at most 21 mV a rail with the chip grid's share; the
                       block's own grid 15.4 mV at worst (run ``ir-2``)
SLVT                   at most 28% of instances, with RVT as the primary
                       flavour, and LVT and SLVT where the timing needs them
utilization            52% at the start, measured with scan flops and taps
=====================  ========================================================

RTL freeze
----------

The RTL is frozen at commit a841575, the last change to ``rtl/`` and
``design.json`` (``delta_valid`` left ungated by ``rst_n``, run ``place-2``).
Every layout run from the first full pass on is made from it. After the
freeze an RTL change needs a reason from a timing or sign-off report, a
review finding or a failing test, and its commit names that reason.
