Interface of the drop-copy reconciliation engine
================================================

The engine keeps each account's reserved and filled notional in step with the
exchange. Order events and execution reports arrive on two 128-bit streams.
Every record that is applied, or refused, leaves as one 128-bit delta word to
the risk gate, except a report that waits in the parking buffer, which leaves
only when it is replayed, expires or finds the buffer full. AXI4-Lite on the
control clock carries configuration, counters and exposure readback.

This page gives what is seen at the ports and registers. It is the reference
for the testbench and the reference model.

Ports
-----

All stream ports are on ``clk``. The AXI4-Lite ports are on ``clk_ctl``,
which is an edge-aligned divide-by-two of ``clk``.

=================  =====  =====  ==========================================
Port               Dir    Width  Function
=================  =====  =====  ==========================================
``clk``            in     1      core clock, 900 MHz
``clk_ctl``        in     1      control clock, 450 MHz, rising edges on
                                 every other rising edge of ``clk``
``rst_n``          in     1      core reset, active low, synchronous to
                                 ``clk``
``rst_ctl_n``      in     1      control reset, active low, synchronous to
                                 ``clk_ctl``
``order_data``     in     128    order event record
``order_valid``    in     1      order event offered
``order_ready``    out    1      order event taken at this edge if valid
``report_data``    in     128    execution report record
``report_valid``   in     1      execution report offered
``report_ready``   out    1      execution report taken if valid
``delta_data``     out    128    delta word
``delta_valid``    out    1      delta word offered
``delta_ready``    in     1      delta word taken at this edge if valid
``axi_aw*``        in     13     write address, ``axi_awvalid``,
                                 ``axi_awready``
``axi_w*``         in     32     write data, ``axi_wstrb[3:0]``,
                                 ``axi_wvalid``, ``axi_wready``
``axi_b*``         out    2      write response, ``axi_bvalid``,
                                 ``axi_bready``
``axi_ar*``        in     13     read address, ``axi_arvalid``,
                                 ``axi_arready``
``axi_r*``         out    32     read data, ``axi_rresp[1:0]``,
                                 ``axi_rvalid``, ``axi_rready``
``scan_en``        in     1      scan shift enable, 0 in functional mode
``scan_in``        in     16     scan chain inputs
``scan_out``       out    16     scan chain outputs
=================  =====  =====  ==========================================

A transfer takes place on a rising edge of its clock at which valid and ready
are both high. Valid must not depend on ready. Once valid is high it stays high,
with the data unchanged, until the transfer. The AXI4-Lite ports follow the
AXI4-Lite rules and have no ``prot`` signals. ``scan_in`` and ``scan_out`` only
carry data once the flow has stitched the scan chains. ``scan_en`` must be low
in functional operation.

Record formats
--------------

Quantities and prices are unsigned integers in the exchange's units. A price
times a quantity is a notional of at most 56 bits. Fields not listed are
ignored on input and zero on output.

Order event, ``order_data``:

==========  =======  =====================================================
Bits        Field    Meaning
==========  =======  =====================================================
31:0        key      order key, unique among open orders
63:32       price    limit price (new, replace)
87:64       qty      order quantity (new); new open quantity (replace)
94:88       account  account, 0 to 127 (new only)
95          side     0 buy, 1 sell (new only)
99:96       kind     1 new, 2 cancel, 3 replace
==========  =======  =====================================================

Execution report, ``report_data``:

==========  ========  ====================================================
Bits        Field     Meaning
==========  ========  ====================================================
31:0        key       order key
63:32       price     fill price (fills); surviving price (reject of a
                      replace)
87:64       qty       fill quantity (fills); surviving open quantity
                      (reject of a replace)
103:88      sequence  the order's report sequence, 1 for its first report
107:104     kind      1 fill, 2 partial fill, 3 cancel acknowledgment,
                      4 reject
109:108     rejected  for a reject, the refused request: 1 new, 2 cancel,
                      3 replace
==========  ========  ====================================================

Delta word, ``delta_data``:

==========  ========  ====================================================
Bits        Field     Meaning
==========  ========  ====================================================
56:0        reserved  change of reserved notional, two's complement
112:57      filled    increase of filled notional; for codes 4 and up,
                      the record's key in 88:57 and its sequence in
                      104:89 (0 for an order event)
119:113     account   the order's account, for a new order the record's,
                      0 where no order was found
120         side      the order's side, as the account
123:121     kind      1 new, 2 cancel, 3 replace, 4 fill, 5 partial fill,
                      6 cancel acknowledgment, 7 reject, 0 unknown kind
127:124     code      outcome, below
==========  ========  ====================================================

Outcome codes. Codes 0 to 3 were applied to the table and the exposure
store. Codes 4 and up changed no exposure, and their deltas are zero.

====  ==============  =====================================================
Code  Name            Meaning
====  ==============  =====================================================
0     applied         applied as below
1     gap             applied, although earlier reports of the order were
                      lost to parking overflow or expiry
2     overfill        applied, with a fill quantity above the open quantity
3     short fill      applied, a fill closed the order with less than its
                      open quantity
4     duplicate       report sequence below the expected one, not applied
5     unknown order   cancel or replace with no open order of that key
6     full set        new order whose set holds two open orders already
7     overflow        report needed parking and the buffer was full
8     stale           parked report expired and no open order has its key
9     bad state       request not allowed in the order's state
10    duplicate key   new order whose key is already open
11    bad kind        unknown kind, or a reject naming no known request
====  ==============  =====================================================

Where two codes apply, the lower number is given. An expired report applied
past a gap therefore has code 1 even when it is refused, with zero deltas.

Order table
-----------

The key is hashed onto one of 4,096 entries: eight banks of 256 sets of two
ways. With ``f = key[10:0] ^ key[21:11] ^ key[31:22]`` the bank is ``f[2:0]``,
the set is ``f[10:3]`` and the stored tag is ``key[31:11]``. Two open orders
can share a set, so a third new order to a full set is refused (code 6). The
testbench can compute the place of every key in the same way.

Each open order holds its account, side, price, open quantity, filled
quantity, next expected report sequence (1 when it is entered) and state
(open or cancel pending). An order is removed when its open quantity reaches
zero by fills, on a cancel acknowledgment, and on a reject of the new order.
Its set way is then free for a later new order.

Processing
----------

A key may be used for a new order only once its former order has been
removed and every report of the former order has left as a delta word. The
engine cannot tell two orders of one key apart, so a report of the former
order that is still parked, or arrives late, is applied to the new one.

Records are processed one at a time in the order in which the engine issues
them. The issue order is the order of acceptance within one stream. Between
the streams, between a stream and a replay, and between two replays, the
order is free: a test must accept any interleaving, but the result of each record is that of
applying it to the state left by all records issued before it. The order of
the delta words is the issue order.

Let ``P`` be the order's price, ``O`` its open quantity and, for a report,
``p`` and ``q`` the report's price and quantity. Exposure is kept per account
and side as two 64-bit totals, reserved and filled, which wrap modulo 2^64.

=======================  =================================================
Record                   Effect
=======================  =================================================
new                      enter the order, reserved += price x qty
cancel                   state becomes cancel pending, no exposure change
replace                  reserved += price x qty - P x O, then the order
                         takes the new price and open quantity
fill                     reserved -= P x O, filled += p x q, order removed;
                         code 3 if q < O, code 2 if q > O
partial fill             reserved -= P x min(q, O), filled += p x q,
                         O -= min(q, O), removed if O is then 0;
                         code 2 if q > O
cancel acknowledgment    reserved -= P x O, order removed
reject of a new order    reserved -= P x O, order removed
reject of a cancel       state becomes open, no exposure change; code 9 if
                         the order was not cancel pending
reject of a replace      applied as a replace to price p and open
                         quantity q, also while cancel pending, which
                         it leaves pending
=======================  =================================================

A cancel or replace of an order that is cancel pending has code 9 and no
effect. A cancel or replace with no open order of its key has code 5. A new
order whose key is open has code 10.

Reports and sequences
~~~~~~~~~~~~~~~~~~~~~

Each report carries its order's sequence, counted from 1. A report is applied
only when its sequence equals the order's next expected sequence, which then
advances by one. An in-sequence report also advances the sequence when it is
refused with code 9 or 11, so that later reports are not held up. An order
carries at most 65,535 reports.

A report whose sequence is below the expected one has code 4 and no effect. A
report of any kind whose sequence is above the expected one, or whose order is
not in the table, is parked in the parking buffer and gives no delta word yet. Whenever
an order is entered, and whenever an in-sequence report moves the expected
sequence (applied, refused, or removing the order), the buffer is searched
for that order's next expected sequence, and every parked report that
matches is replayed. A report replayed after its order was removed finds no
order and parks again.
A replayed report is processed like a new one, and gives its delta word then.
Replays are issued ahead of both streams.

The parking buffer holds ``PARK_ENTRIES`` reports (8). A report that must
park while the buffer is full leaves at once with code 7 and is not applied.
A parked report that has waited ``PARK_AGE`` cycles without a match expires.
A report that parks again starts its wait again, and one that has waited
``PARK_AGE`` cycles still expires if ``PARK_AGE`` is then raised. Expiries are handled one at a time,
the expired reports in turn by their place in the buffer, and each takes 19
cycles to find its key's lowest parked sequence. The buffer then replays the
lowest parked sequence of the expired report's key, marked as expired. With
``delta_ready`` high, a report that is its key's lowest parked sequence
leaves at most 19 x (``PARK_ENTRIES`` + 1) cycles (171 at 8 entries) after
it has waited ``PARK_AGE`` cycles, and 38 cycles after when it expires
alone. A report of the same key that parks while the search runs starts
the search again and adds to that time. The expired replay is issued only
after every earlier record of its key has been decided, so a lower report
of the key that parks meanwhile is replayed as expired in its place, and a
report that a lookup matches meanwhile is replayed as a match. If the expired replay's order is open and its sequence is above the
expected one, it is applied with code 1 and the expected sequence
becomes its sequence plus one, so a lost report costs one flagged word and the
order goes on. If the sequence equals the expected one it is applied as
usual, and if it is below, it has code 4. If the order is not open, the
report leaves with code 8. An expired replay is never parked again.

Example: an order expects sequence 4 and report 5 overflows. Report 4 is
applied, and reports 6 and 7 park. When report 6 expires it is applied with
code 1, the order expects 7, and report 7 is replayed at once.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With both streams offered every cycle, keys spread evenly over the banks,
``delta_ready`` high and no parking, the engine takes one record per cycle
from the two streams together. A record taken at edge 0 with no contention
gives ``delta_valid`` high from edge 11 at the latest, within the risk gate's
window of 12 cycles.

``order_ready`` and ``report_ready`` may fall when the output buffer has no
room left for the words in flight, when the record's bank has writes pending
from earlier records, or while replays take the issue slot. ``delta_ready`` may
be held low for any time. No record is lost.

Registers
---------

The registers are in the core domain and are reached through the control
clock. Addresses are byte addresses. Every access is 32 bits wide. Address bits 1:0 are ignored. ``wstrb``
selects bytes on a write.

=========  ============  ====  ==============================================
Address    Name          Type  Function
=========  ============  ====  ==============================================
0x000      ID            RO    0x4443_5201
0x004      STATUS        RO    bit 0: core ready (reset and sweep done);
                                bits 15:8: parked reports, a replay
                                included until it is applied or parked
                                again
0x008      PARK_AGE      RW    bits 15:0: expiry age in ``clk`` cycles,
                                1,024 after reset
0x010      ORDERS        RO    order events taken
0x014      REPORTS       RO    execution reports taken
0x018      DELTAS        RO    delta words sent
0x01C      MISMATCHES    RO    delta words sent with a code other than 0
0x020      PARKED        RO    reports parked, each park of a replay
                                included
0x024      REPLAYS       RO    replays issued, expired ones included
0x028      EXPIRED       RO    expired replays issued
0x02C      OVERFLOWS     RO    reports refused with code 7
0x1000     EXPOSURE      RO    exposure window, below
=========  ============  ====  ==============================================

Bits outside the listed fields read as 0, and writes to them are ignored.
The counters are 32 bits and wrap. A core reset clears them and sets
``PARK_AGE`` to 1,024. A write to a read-only register or to an unmapped
address, and a read of an unmapped address, completes with SLVERR and changes
nothing. A read that completes with SLVERR returns 0.

The exposure window starts at 0x1000. Address bits 11:5 give the account, bit
4 the side (1 sell), bit 3 the total (0 reserved, 1 filled) and bit 2 the word
(0 low, 1 high). A read of the low word reads the 64-bit total through the
record pipeline, after every record issued before it, keeps all 64 bits and
returns the low 32. A read of any high word returns the upper 32 bits kept by
the last low-word read since the control reset, so software reads the low
word first and then the high word, and both halves come from the same total.
A high-word read before any low-word read returns 0.

The control path holds one transaction at a time. If a read address and a
write address are both offered at the same edge, the read is taken first.

Resets
------

A core reset (``rst_n`` low for at least one ``clk`` cycle) empties the
pipeline, the output buffer and the parking buffer, clears the counters and
the configuration, and then sweeps the tables: for 256 cycles after
``rst_n`` rises the engine clears every order and every exposure total.
``order_ready`` and ``report_ready`` are low from the first cycle in which
``rst_n`` is low until the sweep ends. ``delta_valid`` is low from the first
edge at which ``rst_n`` is low until the sweep ends. A word offered in the
cycle in which ``rst_n`` falls was complete before the reset, and it may be
taken at that edge. The sweep ends, STATUS
bit 0 becomes 1 and the ready outputs can rise within 260 cycles after
``rst_n`` rises. A core
reset leaves the AXI4-Lite slave running. An access that needs the core
(every register, and a low-word exposure read) while the core is in reset or
sweeping completes with SLVERR. A high-word exposure read still completes
with OKAY.

A control reset (``rst_ctl_n`` low for at least one ``clk_ctl`` cycle) clears
the AXI4-Lite slave and the high-word copy. ``axi_awready``, ``axi_wready``
and ``axi_arready`` are low while ``rst_ctl_n`` is low, and ``axi_bvalid`` and
``axi_rvalid`` are low from the first ``clk_ctl`` edge with ``rst_ctl_n`` low.
The core goes on with its configuration, counters and records. An access cut
off by the control reset gets no response, and its result, if it arrives
later, is discarded. The next access after the reset is answered with its own
result, never with the old one.

No port takes a transfer while the logic behind it is in reset. Each ready
output is low in any cycle in which its own reset input is low.
