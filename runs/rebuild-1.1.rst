rebuild-1.1: release 1.1 built again, and its power by group
============================================================

Release 1.1's record gives only its total power at TT (143.647 mW, run
``release-5``), while release 1.2 is to be compared with it by group:
clock network, registers, logic and macros. So release 1.1 was built
again from its commit and sign-off's ``power`` check run on the result.
The run also shows that release 1.1 still builds from its commit.

Run
---

A fresh clone of bb970a3 under ``/var/cache`` with ``build/`` linked to
an empty folder, ``make finish`` at the commit's own thread counts (8 a
stage, 12 for detailed routing and the ECO), 20:17 to 21:20 UTC, beside
two tree trials; then, in the same clone,
``signoff run signoff/dcr_engine.toml --only power -j 8 --out build/signoff/power``
(21:21 to 21:24 UTC).

Every stage line of release-5's record, from synthesis to the routed ECO,
appears unchanged in this build's logs but the two run times (detailed
route 1,069 s against 2,406, ECO 732 s against 1,929, on this faster
machine), among them::

    cts: clk     SS insertion 448.7 ps (411.4 to 493.4), skew 82.0 ps over 11724 registers
    route: 1410 hold cells added at global route
    route: repaired: SS setup worst slack -26.6 ps, total negative slack -40.9 ps
    eco: setup round 1, 88 cells to a faster flavour, SS setup 2.7 ps
    eco: after the ECO: FF hold worst slack 3.3 ps, total negative slack 0.0 ps

Sign-off's ``power`` check::

    PASS  power        4 of 4 items passed, 224 s
    figures: power_mw=143.66

143.66 mW against release-5's 143.647: the same database figures, within
0.02 mW. The rest of sign-off was not run on this build.

Power by group
--------------

Sign-off's figures at TT on the workload (``report.json``), release 1.1
rebuilt against release 1.2 (run ``release-8``), in mW:

=========================  ===========  ===========  ========
Group                      Release 1.1  Release 1.2  Change
=========================  ===========  ===========  ========
clock network              6.857        7.796        +0.939
registers                  8.228        8.257        +0.028
logic                      11.216       11.199       -0.017
macros                     117.361      117.369      +0.008
total                      143.663      144.621      +0.958
of which leakage           2.696        2.708        +0.012
=========================  ===========  ===========  ========

The clock network makes the whole difference. By the cells that drive
clock nets (sign-off's per-instance power, ``instances.tsv``, summed over
the cells whose output net is a clock net in the final database; 6.07 and
6.92 mW in all, since the clock pins' own power counts under registers):

=====================================  =================  =================
Cells                                  Release 1.1        Release 1.2
=====================================  =================  =================
tree buffers ``BUFx8``, ``BUFx12f``    1,827 RVT, 5.99    1,818 LVT, 6.28
balance pads ``BUFx2``                 none               606, 0.56
``clk_ctl`` buffers ``BUFx4``          7 RVT, 0.01        11 LVT, 0.01
clock gates, root buffers              56, 0.07           56, 0.07
=====================================  =================  =================

The 606 pads of the latency balance cost 0.56 mW, and the LVT tree
buffers 0.29 mW more than release 1.1's RVT ones, nine fewer (their
internal energy is about 7% higher in the kit's tables). Both are the price of the skew and
insertion targets (plan, Tree plan): an RVT tree took insertion to
448.7 ps before any balance (run ``release-5``), and the skew target is
met at the tree stage only with the pads.
