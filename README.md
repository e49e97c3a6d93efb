# dcr_engine: drop-copy reconciliation engine

The drop-copy reconciliation engine keeps each account's reserved and filled notional in step with the exchange, inside a sponsored-access gateway chip. Order events and execution reports arrive on two 128-bit valid/ready streams; every record is looked up in a 4,096-order table of sixteen SRAM ways, the order and its account's exposure are updated, and one 128-bit delta word goes to the risk gate. Reports that arrive ahead of their sequence or their order wait in a parking buffer and are replayed when the gap closes. AXI4-Lite on a half-rate control clock carries configuration, counters and exposure readback.

The block is hardened flat as `dcr_engine` in ASAP7 on a seven-layer stack (M1 to M7) at 900 MHz, with 20 SRAM macros, in a fixed outline of 361.26 x 180.63 um.

![Routed block, before fill (run release-2)](runs/routed.png)

## Status

The block is not signed off. Release 1.0 is commit 437647f, whose `make signoff` from a clean clone (run `release-2`, `runs/release-2.rst`, release record `runs/release-1.0.rst`) ended SIGNOFF FAIL with one failing check: hold misses by 16.0 ps at SS and 6.8 ps at TT on one port path (`scan_in[8]` to the first flop of its chain) and by 7.9 ps at FF on 13 endpoints, in both modes. Every other check passes, 26 in all: setup at every corner, DRC (258 rules), LVS, static IR drop (1.28% and 1.35% against 3%), the match of the final netlist to the RTL, equivalence with the synthesised netlist, gate-level simulation, clocks, power, coverage and mutants. Hold had three recorded attempts (runs `release-1`, `release-2` and `release-3`) and stands in `signoff/pending` with its figure. A fourth, delay cells only where hold misses, routed clean on release-2's database (run `release-4`, commit 448deb7, not a clean run): its whole `make signoff` ended SIGNOFF FAIL with the same 26 checks passing and hold met at SS and TT, missing by 1.2 ps at FF on 7 SRAM write-data pins. It is the best routed database so far but not a release, since its build reused release-2's stages. Also open: the clock skew misses the plan's target (49.3 ps at FF against 20), which is what leaves hold to repair. The RTL is frozen at a841575.

Figures below come from run `release-2` at commit 437647f (`runs/release-1.0.rst`), unless a row names another run. RTL a841575; `runs/signoff.csv` is that run's record, written by `signoff run --record`.

| item | state | evidence |
|---|---|---|
| specification, interface, review table, integration notes | written | `doc/plan.rst`, `doc/interface.rst`, `doc/design_review.rst`, `doc/integration.rst` |
| Murphi models | pass, under five minutes each | `make model` (`doc/model.rst`) |
| testbench, 11 runs | all pass on the RTL, the synthesised and the final netlist | sign-off `bench` and `gatesim` |
| mutants | 30 of 30, and 19 of 20 in control logic | sign-off `mutants`; the survivor in `doc/verification.rst` |
| coverage | 99.7% of lines, 99.6% of branches | sign-off `coverage`; also in CI |
| RTL match | every output, register clock and reset proved equal to the RTL | sign-off `rtl`, since the register arrays are mapped before the memory passes (run `rtl-1`) |
| power grid | 1.28% on VDD, 1.35% on VSS | sign-off `ir` (run `release-2`) |
| routing | 0 violations, nothing above M7 | sign-off `routing`, `drc` (258 rules), `lvs` |
| hold | open: -16.0 ps at SS, -6.8 ps at TT (2 endpoints), -7.9 ps at FF (13 endpoints), both modes; in `signoff/pending` after three attempts | sign-off `slack` |
| hand-off views | LEF, Liberty SS/TT/FF, SPEF, netlist, stand-alone SDC of each mode, GDS; read back by `scripts/check_views` | `make views` |
| own checks | floorplan, scan shift through every chain, four-state, SLVT share, GDS layers: all pass | `build/signoff/summary.txt` |

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C with OCV | 1,111 ps | setup +2.7 ps at SS; +70.5 ps at TT, +97.9 ps at FF (worst of register and output paths), both modes | release-2 |
| hold, every corner, both modes | 0 ps | -16.0 ps at SS and -6.8 ps at TT (2 endpoints), -7.9 ps at FF (13 endpoints): open | release-2 |
| control clock | 2,222 ps, edge-aligned with `clk` | mean register arrival 414.8 ps against 413.9 ps for `clk` at SS, 290.1 against 308.2 at TT, 219.7 against 248.3 at FF | release-2 |
| clock-pin slew | 60 ps at TT | 37.3 ps | release-2 |
| clock skew (plan target) | 20 ps at FF, about 25 at TT, 35 at SS | 49.3 ps at FF, 57.1 at TT, 82.0 at SS at the tree stage: missed (`doc/plan.rst`, Skew) | release-2 |
| port budgets | orders 445, reports 555, outputs 500, AXI 1,000 ps | met; port registers within 37.0 ps of the mean (55.6 allowed) | release-2 |
| modes | `func` and `shift` at 200 MHz | both timed at SS, TT, FF; shift setup +1.96 ns | release-2 |
| full scan, 16 balanced chains | within one flop | 738 to 739 flops, 3 lockup latches, chains ordered by the built tree; `scripts/scan_shift` passes every chain of the final netlist | release-2 |
| SLVT share | at most 28% of instances | 15.7% (10,915 of 69,419; `scripts/slvt_share` on the final database) | release-2 |
| no unknown control output after reset | none | passes (`scripts/four_state`) | release-2 |
| die area | at most 65,260 um2 | 65,254 um2 (361.26 x 180.63 um) | sign-off `goals` |
| starting utilization | 52% | 51.9% at the floorplan with scan flops and taps | release-2 |
| static IR drop | at most 3% per rail | 1.28% on VDD, 1.35% on VSS (9.5 mV); the chip grid has 1.65% left | release-2 |
| power | (measured) | 143.6 mW at TT on the workload | release-2 |
| record-to-output latency | at most 12 cycles | 11 cycles | sign-off `goals` |
| throughput | 1,000 records per 1,000 cycles | 1,000 | sign-off `goals` |
| no shapes on M8, M9 or their vias | none | none (`scripts/gds_layers` on the final GDS) | release-2 |
| placed cells | about 48,000 (first plan); about 75,000 (corrected plan, `doc/plan.rst`, Overflow and size) | 69,439 in the final netlist, 72,309 with taps; 2,575 of them hold cells (10,301 in release-1) | release-2 |

## Runs

| run | commit | what it was | result |
|---|---|---|---|
| release-1 | f93b9ac to f282a8d | first whole build and sign-off | SIGNOFF OPEN: hold, IR drop and the RTL match open |
| release-2 | 437647f | one `make signoff` from a clean clone: new grid, chains ordered by the tree, hold repaired at global route, synthesis fix | SIGNOFF FAIL on hold alone (-16.0 ps at SS, 2 endpoints; -7.9 ps at FF, 13 endpoints); 26 checks pass |
| release-3 | e9120e4 | `make signoff` in a clone whose `build/` held release-2's stages up to detailed routing, unchanged by content, so only the ECO onward ran: delay cells at 430 endpoints | the router stopped at DRT-1231 in the ECO (`runs/release-3.rst`); nothing after it ran |
| release-4 | 448deb7 | as release-3, with delay cells only where hold misses (122) and a router retry | ECO routed clean; SIGNOFF FAIL on hold alone: +3.1 ps SS, +6.8 ps TT, -1.2 ps FF on 7 SRAM write-data pins; 26 checks and every own check pass (`runs/release-4.rst`) |

Every run that decided something has a record in `runs/` and a row in `runs/index.rst`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them, in about 20 minutes: sign-off's lock, design, bench, coverage and mutant checks; the flow through placement and scan; sign-off's early constraint check on the placed database; the floorplan, SLVT, four-state, GDS-layer and scan-shift checks, each also on a spoiled input, which must fail |
| `make signoff` | the whole build to GDS and views (synthesis, floorplan, grid, placement, scan, clock trees with the chains ordered again, global route with hold repair, detailed route, the routed ECO, fill and GDS), `signoff run --record` with every check, and the own checks on the final database. It takes about three hours on 15 cores; the summary is in `build/signoff/summary.txt` |
| `make views` | the hand-off views in `build/views/` from the final database: GDS, LEF abstract, Liberty of each corner, SPEF, netlist and the stand-alone SDC of each mode, each read back by `scripts/check_views`, which fails on a spoiled view |
| `make finish` | the build to GDS alone, each stage rerun only when the content of its inputs changed |
| `make model` | the two Murphi models with rumur (outside CI) |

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
