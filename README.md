# dcr_engine: drop-copy reconciliation engine

The drop-copy reconciliation engine keeps each account's reserved and filled notional in step with the exchange, inside a sponsored-access gateway chip. Order events and execution reports arrive on two 128-bit valid/ready streams; every record is looked up in a 4,096-order table of sixteen SRAM ways, the order and its account's exposure are updated, and one 128-bit delta word goes to the risk gate. Reports that arrive ahead of their sequence or their order wait in a parking buffer and are replayed when the gap closes. AXI4-Lite on a half-rate control clock carries configuration, counters and exposure readback.

The block is hardened flat as `dcr_engine` in ASAP7 on a seven-layer stack (M1 to M7) at 900 MHz, with 20 SRAM macros, in a fixed outline of 361.26 x 180.63 um.

![Routed block, before fill (run release-8)](runs/routed.png)

## Status

Release 1.2 (commit e5299b4, run `release-8`) is the signed-off release. Its `make signoff` from a clean clone ended SIGNOFF PASS with 27 checks passing, and `signoff run --release` on the same build passed all 29, `lock` and `record` included (`runs/release-1.2.rst`, `runs/release-8.rst`). Release 1.1 (bb970a3, run `release-5`) stays signed off as the release before it. The figures below are release-8's unless a row names another run; RTL a841575; `runs/signoff.csv` is release-8's record, written by `signoff run --record`.

Release 1.2 rebuilt the clock tree with a latency balance (*Drop-copy reconciliation engine*, Tree plan), repairs hold at global route by the class of the endpoint, and routes the ECO with the clock nets' non-default rules taken off. That ended release-7's routing failure: reading the routed database back, the router flagged the clock nets against the rails at the tree builder's double spacing (876 markers on an unchanged database) and could not mend them. What it met and what it missed against its targets:

- Met: `clk` skew at the tree stage 32.6 / 19.3 / 18.0 ps at SS / TT / FF against the plan's 35 / 25 / 20 (1.1: 82.0 / 57.1 / 49.3); insertion 372.8 ps at SS on the final database against 1.1's 448.7; hold cells at SRAM inputs 777 against at most 1.1's 2,787 (but not as few as the plan derives, below); setup and hold at every corner in both modes; SLVT 16.2%.
- Missed: skew on the final database, 48.5 / 28.9 / 24.0 ps, since whole gated groups move by -9 to +12 ps against the mean from the tree's wire estimate to extraction, and the balance does not see routed clock parasitics; hold cells at flop D and SI pins, 426 against at most 177, mostly on paths from input ports; total power 144.6 mW at TT against at most 1.1's 143.7 (macros 117.4, logic 11.2, registers 8.3, clock network 7.8 mW). Release 1.1 rebuilt (run `rebuild-1.1`) gives 117.4, 11.2, 8.2 and 6.9 mW: the clock network makes the whole 0.96 mW, 0.56 of it in the balance's 606 pads and 0.29 in LVT tree buffers where 1.1 had RVT.
- Over the need, so missed: with every hold cell at zero delay, 184 SRAM pins would miss sign-off's hold on the final parasitics, where global route put 777 cells in front of them with its margins of 23 and 48 ps.
- Repeat: a second build of release 1.2 from a clean clone (run `gr-8`) gave the same stage lines but for run times and DEF equal line for line at every stage from placement to the final database (`scripts/repeat_check`).

Open, each with its own row in `signoff/pending`: the skew target on extracted parasitics, the flop hold-cell target, the SRAM hold cells against the plan's need and the power target. After release 1.2, trials `tree-I` and `tree-J` led the leaf groups of the registers that capture from the `clk` input ports (`runs/tree-I.rst`). About 170 such port paths need a hold cell each at FF in this tree, since their minimum input delay of 0 counts from the early arrival of the register nearest the mean and the 5% derates part the two clock paths by about 24 ps. One coarse pad less on their groups cut the tree stage's flop D cells from 173 to 76 but widened its skew to 43.6 / 33.2 / 28.2 ps; aimed at the mean, the skew held (31.1 / 21.2 / 19.9 ps) and 13 cells were spared. So in this tree the flop hold-cell target and the skew target conflict (*Drop-copy reconciliation engine*, Hold cells by what they protect). Both trials' global routes stopped on 2 gcells of overflow at the spot where trial `tree-G` overflowed, and neither change was kept. For the skew on extracted parasitics, three probes on release-8's databases (`runs/clock-eco.rst`) showed that a balance on the routed database needs an extraction after each routed round of pads, that flavour swaps of tree buffers alone reach only 42.6 / 27.4 / 24.0 ps, and that a routed round of 188 pads, placed where the legaliser found room and with their trunks routed again, made the skew worse (50.2 / 32.3 / 27.9 ps) and left 1,384 router markers. A rebuild of release 1.1 from its commit (run `rebuild-1.1`) repeated release-5's stage lines and gives its power by group for the comparison (`runs/rebuild-1.1.rst`).

| item | state | evidence |
|---|---|---|
| specification, interface, review table, integration notes | written | `doc/plan.rst`, `doc/interface.rst`, `doc/design_review.rst`, `doc/integration.rst` |
| Murphi models | pass, under five minutes each | `make model` (`doc/model.rst`) |
| testbench, 11 runs | all pass on the RTL, the synthesised and the final netlist | sign-off `bench` and `gatesim` |
| mutants | 30 of 30, and 19 of 20 in control logic | sign-off `mutants`; the survivor in `doc/verification.rst` |
| coverage | 99.7% of lines, 99.6% of branches | sign-off `coverage`; also in CI |
| RTL match | every output, register clock and reset proved equal to the RTL | sign-off `rtl` (run `rtl-1` for the method) |
| power grid | 2.18% on VDD, 1.64% on VSS | sign-off `ir` |
| routing | 0 violations, nothing above M7 | sign-off `routing`, `drc`, `lvs` |
| setup and hold | met at SS, TT and FF in both modes | sign-off `slack`; worst paths in `runs/release-8-paths.txt` |
| hand-off views | LEF, Liberty SS/TT/FF, SPEF, netlist, stand-alone SDC of each mode, GDS; read back by `scripts/check_views` (18 of 18) | `make views` |
| own checks | floorplan, scan shift through every chain, four-state, SLVT share, GDS layers: all pass | `build/signoff/summary.txt` |

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C with OCV | 1,111 ps | setup +9.1 ps at SS (outputs included); +56.4 ps at TT, +84.1 ps at FF, both modes | release-8 |
| hold, every corner, both modes | 0 ps | +10.3 ps at SS, +7.1 ps at TT, +4.5 ps at FF | release-8 |
| control clock | 2,222 ps, edge-aligned with `clk` | mean register arrival 426.0 ps against 372.8 ps for `clk` at SS, 314.1 against 285.9 at TT, 249.2 against 237.4 at FF (`clk_ctl` balanced at FF) | release-8 |
| clock-pin slew | 60 ps at TT | 32.5 ps | release-8 |
| clock skew (plan target) | 20 ps at FF, about 25 at TT, 35 at SS | tree stage 18.0 / 19.3 / 32.6 ps at FF / TT / SS, met; final database 24.0 / 28.9 / 48.5, missed (release 1.1 tree: 49.3, 57.1, 82.0) | release-8, release-5 |
| insertion delay of `clk` at SS | at most release 1.1's 448.7 ps | 405.0 ps at the tree stage, 372.8 ps on the final database | release-8 |
| hold cells (release 1.2) | flop D and SI at most 177; SRAM inputs at most 2,787 and as the plan derives | flop D and SI 426, missed: 173 port paths alone miss at FF with every hold cell at zero delay, and leading their registers broke the skew target (trial tree-I); SRAM inputs 777, within 2,787 but missed against the need of about 184 (pins short with every hold cell at zero delay on the final parasitics) | release-8, tree-I |
| rebuild repeats | DEF equal line for line from placement to global route | equal at every stage from placement to the final database, and every stage line equal | release-8, gr-8 |
| port budgets | orders 445, reports 555, outputs 500, AXI 1,000 ps | met; port registers within 22.4 ps of the mean (55.6 allowed) | release-8 |
| modes | `func` and `shift` at 200 MHz | both timed at SS, TT, FF; shift setup +1.95 ns | release-8 |
| full scan, 16 balanced chains | within one flop | 738 to 739 flops, 3 lockup latches, chains ordered by the built tree; `scripts/scan_shift` passes every chain of the final netlist | release-8 |
| SLVT share | at most 28% of instances | 16.2% (11,180 of 68,805; `scripts/slvt_share` on the final database) | release-8 |
| no unknown control output after reset | none | passes (`scripts/four_state`) | release-8 |
| die area | at most 65,260 um2 | 65,254 um2 (361.26 x 180.63 um) | sign-off `goals` |
| starting utilization | 52% | 51.9% at placement with scan flops and taps | release-8 |
| static IR drop | at most 3% per rail | 2.18% on VDD, 1.64% on VSS (15.2 mV) | release-8 |
| power | at most release 1.1's 143.7 mW at TT (release 1.2) | 144.6 mW at TT on the workload, missed: clock network 7.8 mW against 1.1's 6.9, the other groups within 0.03 mW | release-8, rebuild-1.1 |
| record-to-output latency | at most 12 cycles | 11 cycles | sign-off `goals` |
| throughput | 1,000 records per 1,000 cycles | 1,000 | sign-off `goals` |
| no shapes on M8, M9 or their vias | none | none (`scripts/gds_layers` on the final GDS) | release-8 |
| placed cells | about 48,000 (first plan); about 75,000 (corrected plan, `doc/plan.rst`, Overflow and size) | 68,805 in the final netlist; 1,214 of them hold cells (3,334 in release 1.1) | release-8 |

## Runs

| run | commit | what it was | result |
|---|---|---|---|
| release-1 | f93b9ac to f282a8d | first whole build and sign-off | SIGNOFF OPEN: hold, IR drop and the RTL match open |
| release-2 | 437647f | one `make signoff` from a clean clone: new grid, chains ordered by the tree, hold repaired at global route, synthesis fix | SIGNOFF FAIL on hold alone (-16.0 ps at SS, 2 endpoints; -7.9 ps at FF, 13 endpoints); 26 checks pass; release 1.0 |
| release-3 | e9120e4 | `make signoff` in a clone whose `build/` held release-2's stages up to detailed routing, unchanged by content, so only the ECO onward ran: delay cells at 430 endpoints | the router stopped at DRT-1231 in the ECO (`runs/release-3.rst`); nothing after it ran |
| release-4 | 448deb7 | as release-3, with delay cells only where hold misses (122) and a router retry | ECO routed clean; SIGNOFF FAIL on hold alone: +3.1 ps SS, +6.8 ps TT, -1.2 ps FF on 7 SRAM write-data pins (`runs/release-4.rst`) |
| groute-4 | bb970a3 (global route) | global route with 15 ps more hold margin at SRAM inputs and 10 ps more on port paths; the step to extraction measured endpoint by endpoint | SS setup -49.3 ps after hold repair; 3 endpoints short of 3 ps on extraction (`runs/groute-4.rst`) |
| groute-5 | uncommitted trial of groute-4's stage | as groute-4, SRAM inputs alone | the same -49.3 ps at SS (`runs/groute-5.rst`) |
| corr-1 | aa39cdb | the flow's timing against sign-off's on groute-4's routed database | equal on all 19,978 endpoint-corner pairs once each corner's parasitics and then the constraints are read (`runs/corr-1.rst`) |
| eco-1 | aa39cdb | routed ECO in rounds on groute-4's routed database | 106 faster flavours, 3 delay cells, one round; sign-off's `slack` alone passes (`runs/eco-1.rst`) |
| release-5 | bb970a3 | one `make signoff` from a clean clone | SIGNOFF PASS, 28 checks; release 1.1 (`runs/release-5.rst`, `runs/release-1.1.rst`) |
| tree-A, tree-B | trial | the tree builder's LVT and SLVT trees on release 1.1's placement | insertion 388.0 and 355.9 ps at SS against 448.7 in RVT; LVT kept (`runs/tree-A.rst`) |
| tree-C | trial | attempt 1: latency balance by a least-squares fit; global route | skew 44.4 / 28.2 / 29.1 ps; 985 hold cells after global route (`runs/tree-C.rst`) |
| tree-E, tree-F | trial | attempt 2: split wide leaves; pads that never overshoot the aim | skew 31.4 / 19.1 / 17.3 ps on placement estimates (`runs/tree-F.rst`) |
| tree-G, tree-H | trial | attempt 3: the ways' drivers and the `clk_ctl` balance corner | two levels up and `clk_ctl` at FF: no SRAM hold cell after the tree (`runs/tree-G.rst`) |
| release-6 | 464275d | closing `make signoff` of release 1.2 from a clean clone | stopped in the routed ECO on DRT-1231; tree and global-route figures above (`runs/release-6.rst`) |
| repeat-6 | 464275d | second build from a clean clone, placement to global route | DEF equal to release-6's at every stage (`runs/release-6.rst`) |
| eco-2 | working copy of ce93e7f with the changed ECO | the ECO alone on a copy of release-6's routed database | DRT-1231 caught and retried; second attempt unfinished at the landing (`runs/release-6.rst`) |
| release-7 | 23b42c1 | second closing `make signoff` of release 1.2, 40 ps more hold margin at the ways of banks 6 and 7 | SIGNOFF FAIL on one M5 spacing marker from the routed ECO; 27 checks pass (`runs/release-7.rst`) |
| gr-7 | 23b42c1 | second build of the same commit to the ECO | stage lines and DEF equal to release-7's (`runs/release-7.rst`) |
| release-8 | 3ce7f80 to detailed route, e5299b4 from the ECO | closing `make signoff` of release 1.2: the ECO routes without the clock nets' non-default rules | SIGNOFF PASS, 27 checks; `--release` 29 checks; release 1.2 (`runs/release-8.rst`, `runs/release-1.2.rst`) |
| gr-8 | f74633f | second build of release 1.2 from a clean clone, to the final database | stage lines and DEF equal to release-8's at every stage (`runs/release-8.rst`) |
| tree-I, tree-J | trial | the port registers' leaf groups led by one coarse pad, and aimed at the mean; global-route hold margin of 5 ps at flop endpoints | tree stage: flop D cells 76 and 160 against 173, skew 43.6 / 33.2 / 28.2 and 31.1 / 21.2 / 19.9 ps; both global routes stopped on 2 gcells of overflow; not kept (`runs/tree-I.rst`) |
| clock-eco-1 to clock-eco-3 | probe | the latency balance run again on release-8's routed database with its extraction; tree buffers swapped between flavours on its final database; one routed and extracted round of pads | pads without a new extraction each round did not converge (stopped); 14 flavour swaps left the skew at 42.6 / 27.4 / 24.0 ps; 188 routed pads left 1,384 router markers and skew 50.2 / 32.3 / 27.9 ps (`runs/clock-eco.rst`) |
| rebuild-1.1 | bb970a3 | `make finish` of release 1.1 from a clean clone, and sign-off's `power` check on it | every stage line equal to release-5's but run times; power by group (`runs/rebuild-1.1.rst`) |

Every run that decided something has a record in `runs/` and a row in `runs/index.rst`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them, in about 20 minutes: sign-off's lock, design, bench, coverage and mutant checks; the flow through placement and scan; sign-off's early constraint check on the placed database; the floorplan, SLVT, four-state, GDS-layer and scan-shift checks, and the rebuild comparison, each also on a spoiled input, which must fail |
| `make signoff` | the whole build to GDS and views (synthesis, floorplan, grid, placement, scan, clock trees with the chains ordered again, global route with hold repair, detailed route, the routed ECO, fill and GDS), `signoff run --record` with every check, and the own checks on the final database. It took 2.2 hours on 15 cores in run release-8 and 4.3 in release-7 on a slower machine; the summary is in `build/signoff/summary.txt` |
| `make views` | the hand-off views in `build/views/` from the final database: GDS, LEF abstract, Liberty of each corner, SPEF, netlist and the stand-alone SDC of each mode, each read back by `scripts/check_views`, which fails on a spoiled view |
| `make finish` | the build to GDS alone, each stage rerun only when the content of its inputs changed |
| `make model` | the two Murphi models with rumur (outside CI) |
| `scripts/repeat_check A B` | compares the stage databases of two build folders as DEF, line by line, from placement to global route |
| `scripts/clock_report FOLDER` | insertion delays of each clock's registers, the ways and the register files, and the worst crossing slacks, one corner a session, on a final database with its SPEF |
| `scripts/hold_need.tcl` | the hold cells that the SRAM and register-file inputs and the flops' D and SI pins (paths from ports apart) need with every hold cell in place at zero delay, by class and corner at a given margin |
| `scripts/clock_groups.tcl`, `scripts/hold_buffers.tcl`, `scripts/clock_picture.tcl` | clock arrivals by gate, leaf and depth; hold cells by the endpoint they protect; a picture of the clock tree. `make signoff` runs them on the tree stage and the final database (`build/signoff/figure_*.log`) |

The test command is `make ci`. It needs the machine's EDA tools on the path: `signoff` (the sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs Debian's `rumur` package. `build/` holds every result and is rebuilt from the committed files.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: units, record flow, sizes and margins, clocks and skew, test and scan order, power grid, floorplan |
| `doc/interface.rst` | ports, record formats, outcome codes, registers, resets, and the order of requests that meet |
| `doc/integration.rst` | outline, pins, supply pins and the IR share, clocks, resets, port budgets, scan and the hand-off files, for the chip team |
| `doc/design_review.rst` | the review findings with their fixes and covering tests |
| `doc/model.rst` | the Murphi models and what they found |
| `doc/verification.rst` | the testbench, the reference model and the runs |
| `runs/` | the table of runs and a record of each run that decided something |
