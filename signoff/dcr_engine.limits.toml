# Drop-copy reconciliation engine: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size is about 48,000 placed cells. This ceiling is twice that,
# since synthesis settings alone move the count by half.
cells = 96000

# Core clock, 900 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Control clock, edge-aligned divide-by-two of the chip clock
[[timing.clock]]
name = "clk_ctl"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

# Scan shift, every clock at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

# Order events from the order path
[[timing.port]]
name = "order_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.500]

# Execution reports from the drop-copy parser
[[timing.port]]
name = "report_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.500]

# Deltas to the risk gate. No figure is given for the ready input, so it
# takes the largest stated input delay.
[[timing.port]]
name = "delta_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.500]

# AXI4-Lite on the control clock
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

# IR analysis takes these figures for the SRAMs
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_128x64 = 1.8 }

[limits]
ir_drop_pct = 3

# Seven-layer stack: nothing above M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# One record per cycle, inputs combined, from the workload run
[[goal]]
figure = "bench_records_per_kcycle"
min = 1000

# Record-to-output latency without contention
[[goal]]
figure = "bench_latency_cycles"
max = 12

# Outline fixed at RTL freeze: the 2:1 die of 361.26 x 180.63 um that 52%
# starting utilization gives for the frozen netlist with scan flops and taps
[[goal]]
figure = "die_area_um2"
max = 65260
