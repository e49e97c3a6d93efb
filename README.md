# dcr_engine: drop-copy reconciliation engine

The drop-copy reconciliation engine keeps each account's reserved and filled notional in step with the exchange, inside a sponsored-access gateway chip. Order events and execution reports arrive on two 128-bit valid/ready streams; every record is looked up in a 4,096-order table of sixteen SRAM ways, the order and its account's exposure are updated, and one 128-bit delta word goes to the risk gate. Reports that arrive ahead of their sequence or their order wait in a parking buffer and are replayed when the gap closes. AXI4-Lite on a half-rate control clock carries configuration, counters and exposure readback.

The block is hardened flat as `dcr_engine` in ASAP7 on a seven-layer stack (M1 to M7) at 900 MHz, with 20 SRAM macros.

![Placed block](runs/placed.png)

## Status

The block is not signed off. The RTL, the specification, the protocol models, the testbench, the flow through placement and the scan chains are complete, and placement meets 1.111 ns at the slow corner with ideal clocks. The clock trees are built and global routing has no overflow, but detailed routing, GDS and a whole `signoff run` are still open, and `signoff/pending` lists the project's own open items; no whole `signoff run` has been made yet.

| item | state | evidence |
|---|---|---|
| specification, interface, review table | written | `doc/plan.rst`, `doc/interface.rst`, `doc/design_review.rst` |
| Murphi models | pass, under five minutes each | `make model`: messages 1,752,402 states in 84 s, pipeline 796,924 states in 106 s, and the pipeline with one history entry fewer fails as it must (`doc/model.rst`) |
| testbench, 11 runs | all pass on the RTL | `signoff run ... --only lock,design,bench` at 20eeec4 |
| mutants | 93.3% of 30, 90% of 20 in control logic | sign-off's draw at 5b7b076; survivors in `doc/verification.rst` |
| coverage | 100% of lines and branches | sign-off at 5b7b076; joins CI at RTL freeze |
| flow through placement | WNS +1.6 ps, TNS 0 | run `place-3` at a841575 (`runs/place-3.rst`) |
| scan chains | 16 chains stitched by location | `make scan`; the shift simulation passes every chain |
| own checks | scan shift, four-state reset, SLVT share, GDS layers, floorplan | each runs in CI and is seen to fail on its bad input in `tests/cases/` |
| clock trees | built; SS setup +1.6 ps and FF hold +2.2 ps after repair, 6,092 hold buffers | run `cts-1` |
| global route | no overflow, 883,343 um, SS setup -1.3 ps after repair, FF hold -33.2 ps | runs `groute-1`, `route-1` |
| detailed routing, GDS, hand-off views, sign-off | open: detailed routing stopped after its first pass (20,186 markers); `make views` and the final stage are written but have not run on a routed database | `runs/route-1.rst` |

## Targets

Figures are from the runs named in `runs/`; timing at placement has ideal clocks and estimated wires, and the figures come from the RTL at a841575 and the scripts up to 08a2c5f.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C with OCV | 1,111 ps | WNS +1.6 ps, TNS 0 (placed) | `place-3` |
| hold at SS and FF | 0 ps | +2.2 ps at FF after the tree; -33.2 ps at the SRAM data inputs on global-route parasitics | `cts-1`, `route-1`, open |
| control clock | 2,222 ps, synchronous | timed with `clk` in one group | `constraints/func.sdc` |
| port budgets | orders 445, reports 555, outputs 500, AXI 1,000 ps | in the SDC, sign-off's `sdc` check passes in both modes | early check at 20eeec4 |
| modes | `func` and `shift` at 200 MHz | both SDCs pass the early check | early check at 20eeec4 |
| full scan, 16 balanced chains | 16 chains within one flop | 16 chains of 738 to 739 flops, six with a lockup latch; `scripts/scan_shift` passes every chain of the stitched netlist (19 passed, 0 failed) | `make scan` on `place-3`, in CI |
| clock gating | long-lived enabled registers | 53 clock gates | `place-3` |
| SLVT share | at most 28% of instances | 18.2% (`scripts/slvt_share`) | `place-3`, in CI |
| no unknown control output after reset | none | every control output known for 400 cycles (`scripts/four_state`, Icarus) | in CI |
| starting utilization | 52% | 52.0% (53.0% after placement) | `place-3` |
| static IR drop | at most 3% per rail | 1.9% estimated in `flow/pdn.tcl`, not analysed | open |
| record-to-output latency | at most 12 cycles | 11 cycles | bench workload at 20eeec4 |
| throughput | 1,000 records per 1,000 cycles | 1,000 | bench workload at 20eeec4 |
| no shapes on M8, M9 or their vias | none | the stack has no such layers; no GDS yet | floorplan check |
| placed cells | about 48,000 | 64,983 with 3,402 taps (`PARK_ENTRIES` 8, the size nearest the plan) | `place-3` |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` calls them: sign-off's lock, design, bench and mutant checks; the flow through placement; sign-off's early constraint check on the placed database; the floorplan check, and the same check on a spoiled database, which must fail |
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
