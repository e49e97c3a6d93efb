# dcr_engine: drop-copy reconciliation engine

The drop-copy reconciliation engine keeps each account's reserved and filled notional in step with the exchange, inside a sponsored-access gateway chip. Order events and execution reports arrive on two 128-bit valid/ready streams; every record is looked up in a 4,096-order table of sixteen SRAM ways, the order and its account's exposure are updated, and one 128-bit delta word goes to the risk gate. Reports that arrive ahead of their sequence or their order wait in a parking buffer and are replayed when the gap closes. AXI4-Lite on a half-rate control clock carries configuration, counters and exposure readback.

The block is hardened flat as `dcr_engine` in ASAP7 on a seven-layer stack (M1 to M7) at 900 MHz, with 20 SRAM macros, in a fixed outline of 361.26 x 180.63 um.

![Routed block, before fill (run release-11)](runs/routed.png)

## Status

Release 1.4 (commit 131dae3, run `release-11`) is built and checked, and it is not signed off. Its `make signoff` ended SIGNOFF OPEN: every check passed but sign-off's `ir`, which is listed in `signoff/pending` (`runs/release-11.rst`, `runs/release-1.4.rst`). Release 1.2 (e5299b4, run `release-8`) is the last signed-off release; it carries the four parking-buffer faults that 1.3 and 1.4 mend, and its IR figure held every point of the M7 pins at the supply. Release 1.3 (ef61c99, run `release-10`) was not signed off either, for the same `ir` row, and carries the fourth fault. Release 1.1 (bb970a3, run `release-5`) was signed off before 1.2. The figures below are release-11's unless a row names another run; RTL 5a953ca; `runs/signoff.csv` is release-11's record, written by `signoff run --record`.

Release 1.4 changes:

- An expired replay is held while a record of its key is between issue and U0, and records of that key wait in their streams once it is offered. A lower report of the key that parks meanwhile is replayed as expired in its place, and one that a lookup matches meanwhile is replayed as a match (*Interface of the drop-copy reconciliation engine*, Reports and sequences). The directed case in `+test=overflow_expiry` fails on 48e08f1 for a lower report taken 120 to 126 cycles after the expiring one and passes on 5a953ca (*Verification*, Parking-buffer faults).
- A flow stage after the routed ECO (`flow/markers.tcl`) routes again, on new guides, the nets around router markers that the ECO's own passes leave, and moves the cells of paths within 5 ps of setup at SS to a faster flavour. In run `release-11` the ECO left 18 markers after each of its passes, and the stage left none.

Missed, each with its row in `signoff/pending`:

- Static IR drop: 25.6% on `VDD` and 24.1% on `VSS` against 3%. Fed at the strap ends, the block's current runs up to 90 um along the straps. Three heavier grids drawn over release-9's layout (`runs/ir-3.rst`) gave 9.3% with M7 straps of the widest legal width, twice as many, and 3.04% with M7 given almost wholly to the grid, which leaves nothing of the 3% for the chip. On this stack the block needs supply feeds along each strap at most about 30 um apart, from a layer above M7 (*Integration of the drop-copy reconciliation engine*, Supply pins and IR drop).
- `clk` skew on the final database, 52.9 / 37.8 / 31.7 ps at SS / TT / FF against the plan's 35 / 25 / 20; the tree stage gave 35.2 / 22.7 / 27.8 ps, so SS and FF missed there too (release-10: 30.9 / 22.1 / 23.7).
- Hold cells at flop D and SI pins, 486 (317 D, 169 SI) against at most 177, and at SRAM inputs, 458, within 1.1's 2,787 but above the plan's need.
- Total power, 144.8 mW at TT on the workload against at most release 1.1's 143.7.

No ECO script or patch of an earlier release is tied to its netlist: the routed ECO (`flow/eco.tcl`) and the marker stage ran on release 1.4's layout in the build, so nothing of 1.3 is kept outside it.

Weaknesses found while building 1.4 and left open: `flow/markers.tcl` repeats the flavour table and the report reading of `flow/eco.tcl`, since sharing them would change the ECO's inputs and run it again; no second build has shown that the marker stage repeats; and the final skew rose at every corner against release 1.3 with no cause found (`runs/release-11.rst`).

The power, the IR drop and every timing figure through an SRAM or register file rest on the kit's typical-only SRAM views and are estimates.

| item | state | evidence |
|---|---|---|
| specification, interface, review table, integration notes | written | `doc/plan.rst`, `doc/interface.rst`, `doc/design_review.rst`, `doc/integration.rst` |
| Murphi models | pass, under five minutes each | `make model` (`doc/model.rst`) |
| testbench, 12 runs | all pass on the RTL, the synthesised and the final netlist | sign-off `bench` and `gatesim` |
| mutants | 30 of 30, and 19 of 20 in control logic | sign-off `mutants`; the survivor in `doc/verification.rst` |
| coverage | 100% of lines and of branches | sign-off `coverage`; also in CI |
| RTL match | every output, register clock and reset proved equal to the RTL; 152 register next states of the multiplier rest on 64 random runs | sign-off `rtl` |
| power grid | connected; IR drop open, 25.6% on VDD fed at the strap ends | sign-off `grid`, `ir` |
| routing | 0 violations, nothing above M7 | sign-off `routing`, `drc`, `lvs` |
| setup and hold | met at SS, TT and FF in both modes | sign-off `slack`; worst paths in `runs/release-11-paths.txt` |
| hand-off views | LEF, Liberty SS/TT/FF, SPEF, netlist, stand-alone SDC of each mode, GDS; read back by `scripts/check_views` (18 of 18) | `make views` |
| own checks | floorplan, scan shift through every chain, four-state, SLVT share, GDS layers: all pass | `build/signoff/summary.txt` |

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C with OCV | 1,111 ps | setup +9.8 ps at SS (outputs included); +64.7 ps at TT, +94.0 ps at FF, both modes; estimates through the SRAMs | release-11 |
| hold, every corner, both modes | 0 ps | +15.5 ps at SS, +7.0 ps at TT, +5.1 ps at FF | release-11 |
| control clock | 2,222 ps, edge-aligned with `clk` | mean register arrival 434.1 ps against 392.1 ps for `clk` at SS, 320.2 against 300.8 at TT, 253.8 against 249.5 at FF (`clk_ctl` balanced at FF) | release-11 |
| clock-pin slew | 60 ps at TT | 38.5 ps | release-11 |
| clock skew (plan target) | 20 ps at FF, about 25 at TT, 35 at SS | tree stage 27.8 / 22.7 / 35.2 ps at FF / TT / SS, FF and SS missed; final database 31.7 / 37.8 / 52.9 ps at FF / TT / SS, missed | release-11 |
| insertion delay of `clk` at SS | at most release 1.1's 448.7 ps | 421.3 ps at the tree stage, 392.1 ps on the final database | release-11 |
| hold cells (from release 1.2) | flop D and SI at most 177; SRAM inputs at most 2,787 and as the plan derives | flop D and SI 486 (317 D, 169 SI), missed; SRAM inputs 458, within 2,787, above the plan's need | release-11 |
| port budgets | orders 445, reports 555, outputs 500, AXI 1,000 ps | met; port registers within 29.2 ps of the mean (55.6 allowed) | release-11 |
| modes | `func` and `shift` at 200 MHz | both timed at SS, TT, FF; shift setup +1.96 ns | release-11 |
| full scan, 16 balanced chains | within one flop | 741 to 742 flops, 5 lockup latches, chains ordered by the built tree; `scripts/scan_shift` passes every chain of the final netlist | release-11 |
| SLVT share | at most 28% of instances | 16.5% (11,617 of 70,523; `scripts/slvt_share` on the final database) | release-11 |
| no unknown control output after reset | none | passes (`scripts/four_state`) | release-11 |
| die area | at most 65,260 um2 | 65,254 um2 (361.26 x 180.63 um) | sign-off `goals` |
| starting utilization | 52% | 52.2% at placement with scan flops and taps | release-11 |
| static IR drop | at most 3% per rail, shared with the chip | 25.6% on VDD and 24.1% on VSS, fed at the M7 strap ends; missed (1.95% and 2.26% with the M7 pins held along their length, as up to 1.2) | release-11, ir-3 |
| power | at most release 1.1's 143.7 mW at TT (from release 1.2) | 144.8 mW at TT on the workload, missed; an estimate | release-11, rebuild-1.1 |
| parking expiry | within 19 x (`PARK_ENTRIES` + 1) cycles of the age (specification) | 143 at most in `+test=expiry_delay`, 171 allowed | release-11 |
| record-to-output latency | at most 12 cycles | 11 cycles | sign-off `goals` |
| throughput | 1,000 records per 1,000 cycles | 1,000 | sign-off `goals` |
| no shapes on M8, M9 or their vias | none | none (`scripts/gds_layers` on the final GDS) | release-11 |
| placed cells | about 48,000 (first plan); about 75,000 (corrected plan, `doc/plan.rst`, Overflow and size) | 70,523 in the final netlist; 986 of them hold cells (3,334 in release 1.1) | release-11 |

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
| release-9 | ba991ad to cts, 70db043 from global route, 622d348 sign-off | first closing run of release 1.3: mended parking buffer, M7 straps to the die edges, IR fed at the strap ends | global route stopped on 2 gcells that the router's report listed with 0 overflow on every layer; gate changed; sign-off FAIL on 3 undriven repair buffers left by the scan stitch, `ir` open (`runs/release-9.rst`) |
| ir-3 | trial | sign-off's `ir` on release-9's final database, fed at the strap ends, with the release grid and two heavier ones drawn over it | 25.6%, 9.3% and 3.04% on VDD; 39.5% fed at the north ends only; 1.95% with the pins held along their length (`runs/ir-3.rst`) |
| release-10 | ba991ad to scan, ef61c99 from the tree stage | closing `make signoff` of release 1.3 | SIGNOFF OPEN: 27 checks pass, `ir` open in `signoff/pending`; own checks pass; release 1.3, not signed off (`runs/release-10.rst`, `runs/release-1.3.rst`) |
| release-11 | 5a953ca to the ECO, fa2f607 from the marker stage, 131dae3 sign-off | closing `make signoff` of release 1.4: the held expiry, and a stage that routes the nets round the ECO's router markers again | SIGNOFF OPEN: 27 checks pass, `ir` open in `signoff/pending`; own checks pass; release 1.4, not signed off (`runs/release-11.rst`, `runs/release-1.4.rst`) |

Every run that decided something has a record in `runs/` and a row in `runs/index.rst`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them, in about 20 minutes: sign-off's lock, design, bench, coverage and mutant checks; the flow through placement and scan; sign-off's early constraint check on the placed database; the floorplan, SLVT, four-state, GDS-layer and scan-shift checks, and the rebuild comparison, each also on a spoiled input, which must fail |
| `make signoff` | the whole build to GDS and views (synthesis, floorplan, grid, placement, scan, clock trees with the chains ordered again, global route with hold repair, detailed route, the routed ECO, the routing of the nets round the ECO's router markers, fill and GDS), `signoff run --record` with every check, and the own checks on the final database. In run release-11 its stages took 3.3 hours on 15 cores (the ECO 61 minutes and the marker stage 22 of them) and sign-off with the own checks 51 minutes, against 1.9 hours in release-10, 2.2 in release-8 and 4.3 in release-7 on a slower machine; the summary is in `build/signoff/summary.txt` |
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
