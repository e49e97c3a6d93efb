# dcr_engine: drop-copy reconciliation engine

The drop-copy reconciliation engine keeps each account's reserved and filled notional in step with the exchange, inside a sponsored-access gateway chip. Order events and execution reports arrive on two 128-bit valid/ready streams; every record is looked up in a 4,096-order table of sixteen SRAM ways, the order and its account's exposure are updated, and one 128-bit delta word goes to the risk gate. Reports that arrive ahead of their sequence or their order wait in a parking buffer and are replayed when the gap closes. AXI4-Lite on a half-rate control clock carries configuration, counters and exposure readback.

The block is hardened flat as `dcr_engine` in ASAP7 on a seven-layer stack (M1 to M7) at 900 MHz, with 20 SRAM macros.

![Routed block, before fill (run release-1)](runs/routed.png)

## Status

The block is not signed off. The first full pass (run `release-1`, `runs/release-1.rst`) took it from a clean clone through synthesis, placement, scan, clock trees, routing, a timing ECO, fill and GDS to the hand-off views and three whole `signoff run`s, the last SIGNOFF OPEN. The layout routes clean (0 router markers, DRC and LVS pass), setup is met at every corner in both modes (+6.8 ps at SS), and clocks, power, equivalence with the synthesised netlist, gate-level simulation and the own checks pass. Open, each in `signoff/pending` with its figure: hold at TT and FF (-26.6 ps, 67 endpoints at FF; the worst is a shift link between flops clocked 74 ps apart), static IR drop (23% at the exposure register files' supply nodes, the grid needs rework), the `rtl` check's register matching (all outputs proved equal, 4,267 register next states unmatched), and the placed cell count (77,738 against about 48,000). The RTL is frozen at a841575.

Figures below come from run `release-1`: the build at commits f93b9ac to 20a28f5 (first sign-off run) and f282a8d (ECO slew step, later sign-off runs), RTL a841575. Its last whole `signoff run`, with `--record`, ended SIGNOFF OPEN (`runs/release-1.rst`); `runs/signoff.csv` is that run's record, written by `signoff run --record`.

| item | state | evidence |
|---|---|---|
| specification, interface, review table | written | `doc/plan.rst`, `doc/interface.rst`, `doc/design_review.rst` |
| Murphi models | pass, under five minutes each | `make model` (`doc/model.rst`) |
| testbench, 11 runs | all pass on the RTL, the synthesised and the final netlist | sign-off `bench` and `gatesim`, release-1 |
| mutants | 96.7% of 30, 95% of 20 in control logic | sign-off, release-1; survivors in `doc/verification.rst` |
| coverage | 99.7% of lines, 99.6% of branches | sign-off `coverage`, release-1; in CI since f93b9ac |
| RTL freeze | at a841575 | `doc/plan.rst`, RTL freeze |
| placement, scan, clock trees | WNS +0.1 ps placed; 16 chains; SRAM clock slew 41.6 ps at TT | runs `place-4`, `cts-2` |
| routing | 0 markers, 825,503 um, nothing above M7 | sign-off `routing`, release-1 |
| timing ECO on the routed database | flavour swaps only; hold buffers stop the router (DRT-1231) | `runs/release-1.rst` |
| GDS and hand-off views | GDS, LEF with M7 supply pins, Liberty SS/TT/FF (one corner a session), SPEF, netlist, SDCs, stack script | `make views`, release-1 |
| whole sign-off | SIGNOFF OPEN: 24 checks pass, slack (hold), ir and rtl open in `signoff/pending`; the first run's seven failures were mended or listed | `signoff run --record` on the release-1 build, pending list of 45cd7b4; figures in `runs/signoff.csv` |
| own checks on the final database | floorplan, scan shift through every chain, four-state, SLVT share, GDS layers: all pass | `build/signoff/summary.txt`, release-1 |

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C with OCV | 1,111 ps | setup +6.8 ps (func SS); +67.8 ps at TT, +91.4 ps at FF | sign-off, release-1 |
| hold, every corner, both modes | 0 ps | +9.9 ps at SS; -11.9 ps at TT (1 endpoint), -26.6 ps at FF (67 endpoints): open | sign-off, release-1 |
| control clock | 2,222 ps, edge-aligned with `clk` | mean arrival 420 ps against 425 ps for `clk` at SS, 294 against 317 at TT, 222 against 256 at FF | sign-off `clocks`, release-1 |
| clock-pin slew | 60 ps at TT | 38.9 ps | sign-off `clocks`, release-1 |
| port budgets | orders 445, reports 555, outputs 500, AXI 1,000 ps | met; port registers within 39.6 ps of the mean (55.6 allowed) | sign-off `sdc`, `clocks`, release-1 |
| modes | `func` and `shift` at 200 MHz | both timed at SS, TT, FF; shift setup +2.2 ns | sign-off, release-1 |
| full scan, 16 balanced chains | within one flop | 738 to 739 flops, 7 lockup latches; `scripts/scan_shift` passes every chain of the final netlist | release-1 |
| SLVT share | at most 28% of instances | 15.4% (11,970 of 77,738; `scripts/slvt_share` on the final database) | release-1 |
| no unknown control output after reset | none | passes (`scripts/four_state`) | release-1 |
| starting utilization | 52% | 52.0% at the floorplan; 54.9% final (cells and macros over the core) | release-1 |
| static IR drop | at most 3% per rail | 23.1% on VDD, 22.7% on VSS at the register files; cells 58 mV worst, 5.9 mV median: open | sign-off `ir`, release-1 |
| power | (measured) | 144.2 mW at TT on the workload, 117.4 mW of it in the macros | sign-off `power`, release-1 |
| record-to-output latency | at most 12 cycles | 11 cycles | sign-off `goals`, release-1 |
| throughput | 1,000 records per 1,000 cycles | 1,000 | sign-off `goals`, release-1 |
| no shapes on M8, M9 or their vias | none | none (`scripts/gds_layers` on the final GDS); sign-off `routing` top layer M7 | release-1 |
| placed cells | about 48,000 | 77,738 final (64,423 at placement; 10,301 hold buffers at the tree): open | sign-off `placement`, release-1 |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them: sign-off's lock, design, bench, coverage and mutant checks; the flow through placement and scan; sign-off's early constraint check on the placed database; the floorplan, SLVT, four-state, GDS-layer and scan-shift checks, each also on a spoiled input, which must fail |
| `make signoff` | the whole build to GDS and views (synthesis, floorplan, grid, placement, scan, clock trees, global and detailed routing, the routed ECO, fill and GDS), `signoff run` with every check, and the own checks on the final database; summary in `build/signoff/summary.txt` |
| `make finish`, `make views` | the build to GDS, and the hand-off views in `build/views/` |
| `make flow-place` | stack script, synthesis, floorplan, power grid and placement into `build/flow/` |
| `make model` | the two Murphi models with rumur (outside CI) |

The test command is `make ci`. It needs the machine's EDA tools on the path: `signoff` (the sign-off command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs Debian's `rumur` package. `build/` holds every result and is rebuilt from the committed files.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the specification: units, record flow, sizes and margins, clocks, test, power grid, floorplan |
| `doc/interface.rst` | ports, record formats, outcome codes, registers, resets, and the order of requests that meet |
| `doc/design_review.rst` | the review findings with their fixes and covering tests |
| `doc/model.rst` | the Murphi models and what they found |
| `doc/verification.rst` | the testbench, the reference model and the runs |
| `runs/` | the table of runs and a record of each run that decided something |
