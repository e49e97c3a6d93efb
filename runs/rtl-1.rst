rtl-1: register arrays keep their names through synthesis
==========================================================

Sign-off's ``rtl`` check pairs each register of the final netlist with one
of the RTL and proves their next states equal. On the release-1 build it
proved all 172 outputs, every clock and every reset, but not the registers
or the order-table ways' chip enables, while ``equiv`` proved the final
netlist equal to the synthesised one. The gap was therefore in synthesis.

::

    fail registers: 4267 of 11737 registers' next states differ from the RTL: u_park.entry_marked, u_update.forward_used, u_update.forward_valid, control_valid, expired_issued and 4262 more
    fail macros: 16 of 2808 macro inputs differ from the RTL: u_table.g_bank[7].u_bank.u_way1.u_ram/ce_in, ...
    note: 367 registers of the RTL have no partner: u_park.offer[6], ...
    note: 210 registers of the final netlist have no partner: scan_lockup0, ...

Points
------

The check's points.txt for that run lists 4,264 unmatched and 3 differing
next states, 16 unmatched ``ce_in`` pins and 160 undecided points (the
Booth multiplier's ``a_high``, ``a_low``, ``b_high`` and ``b_low``, which
rest on random cycles and do not fail). By unit, the failing next states
are:

========================================  =====
Registers                                 Count
========================================  =====
order-table bank write buffers            3,458
pipeline slots (issue, replay, heads)     487
update stage                              155
lane operands and product word            124
other flags, park and arbiter registers   43
total                                     4,267
========================================  =====

The bank rows cover ``buffer_entry`` (3,072), ``buffer_index``,
``write_entry``, ``way``, the pointers and counts, and
``u_table.write_valid``.

The registers without a partner fall into three groups:

========================================  ===  =======
Group                                     RTL  Netlist
========================================  ===  =======
widened arrays                            144  144
merged twins                              164  0
same name in both, left unpaired          59   59
scan lockup latches                       0    7
========================================  ===  =======

The widened arrays are ``u_arbiter.bank_credit`` and
``u_update.forward_entry``. The merged twins are a slot's ``key[31:11]``,
which equals its ``place.tag``, in six slot registers, and
``park_lookup_key``, ``park_return`` and ``u_table.write_bank``, which
equal ``park_insert.key``, ``park_insert_valid`` and ``nowrite_bank``. The
registers left unpaired under the same name are ``u_park.offer`` and
``entry_marked``, the banks' ``buffer_count`` and ``write_pointer``,
``u_arbiter.output_credit`` and the forward flags of ``u_update``.

Cause
-----

``synth -run :fine`` ends its coarse part with ``memory -nomap``, whose
``opt_mem_widen`` step packs the words of a register array into wider
words when every port writes them together. It widened two arrays:

::

    Widening base width of memory u_update.forward_entry in module dcr_engine by factor 2.
    Widening base width of memory u_arbiter.bank_credit in module dcr_engine by factor 4.

``memory_map`` then named the flops after the new words. The eight 2-bit
bank credits became ``bank_credit[0][7:0]`` and ``bank_credit[1][7:0]``,
so the netlist's ``bank_credit[1][0]`` held bank 4 while the RTL's is bank
1, and the second forward entry became ``forward_entry[0][255:128]``. The
bank credits gate every issue in the arbiter and the forward entries feed
the entries that the update stage writes into the banks' write buffers, so
the check lost its pairing downstream of both: the slots, the update
stage, the write buffers and, through the buffers' drain, the ways'
``ce_in``.

We tested the other likely causes. No state machine was extracted
(``fsm_detect`` marks none), so there is no recoding. The clock-gate and
SRAM wrappers needed nothing: the ``ce_in`` pins match once the buffers do.
Merged twins were not a cause either: a variant that kept every flop from
merging (``keep`` on the flops up to ``dfflibmap``) and one that only kept
the arrays whole both pass, and the second has no partnerless registers
left, so the check pairs merged registers itself.

Fix
---

``flow/synth.tcl`` maps the register arrays to flops right after
elaboration (``memory_collect``, ``memory_map``), before the memory passes
can widen them. Each flop then carries its RTL word and bit,
``bank_credit[4][0]`` and ``forward_entry[1][0]`` for example. The flop
count is unchanged (11,821), and nothing else in the script moved.

Results
-------

The check reads the final database, so for synthesis alone each netlist
was linked into an unplaced database (read_lef, read_verilog,
link_design, write_db) and given to ``signoff run signoff/dcr_engine.toml
--only rtl -D flow=FOLDER``. Run rtl-5 on the unchanged script repeats the
release-1 figures, which shows that the method sees the same gap.

===============================  =========  ========  ==========  =========
Figure                           release-1  rtl-5     rtl-3       rtl-7
===============================  =========  ========  ==========  =========
synthesis script                 earlier    earlier   keep twins  committed
netlist checked                  final      synth     synth       synth
next states not matched          4,267      4,271     0           0
``ce_in`` not matched            16         16        0           0
RTL registers without partner    367        365       0           0
points on random cycles          160        160       152         152
cells, with 20 macros            62,157     62,157    62,047      61,670
standard cell area (um2)         8,417.8    8,417.8   8,423.3     8,358.7
flops                            11,821     11,821    11,983      11,821
===============================  =========  ========  ==========  =========

The release-1 cell figures are those of its synthesis, which the unchanged
script repeats exactly.

A third variant (rtl-6), with ``proc``, ``flatten``, ``opt_expr``,
``opt_dff`` and ``opt_clean`` around the array mapping, also passed and
came out at 60,809 cells and 8,277.1 um2. The 1% between it and the
committed form comes from ABC's mapping of a slightly different starting
netlist, not from the arrays, so we keep the plain form.

On the committed netlist (rtl-7) every item of the check passes but the
two pending rows, which now have nothing under them:

::

    pass registers: 11795 of 11947 registers' next states proved equal to the RTL
    pass macros: 2808 of 2808 macro inputs proved equal to the RTL
    pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
    fail pending/registers: nothing fails under the pending row dcr_engine:rtl:registers: remove the row
    fail pending/macros: nothing fails under the pending row dcr_engine:rtl:macros: remove the row

On the committed netlist the ``size`` and ``gatesim`` checks pass (58,134
logic cells; all 11 bench runs from three random starts and from all ones).

Open
----

Only the synthesised netlist was checked. The flow from floorplan to the
final database has not been rebuilt from it, so ``rtl`` and ``equiv`` on a
new final netlist, and timing, are still to run. The two pending rows
should go once that run passes. The 152 multiplier points rest on random
cycles, as the check allows. Small cases of merged twins, swapped flop
names and a widened array with clashing names all passed the check, so
the failure at full size could not be reduced to a fault of the check.
