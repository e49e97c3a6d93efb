include = "signoff/dcr_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/8_final.odb"
gds = "build/flow/8_final.gds"

# Seven-layer stack from the stack script
[platform]
lef = [
  "build/stack/asap7_tech_7m.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[corner]]
name = "SS"
rcx = "build/stack/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/stack/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/stack/rcx_patterns.rules"

# Port budgets that the specification leaves to the plan, and every port in
# shift mode. The streams keep their functional budgets in shift.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.350]

[[timing.port]]
name = "rst_ctl_n"
input_ns = [0.0, 1.000]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]

[[timing.port]]
name = "order_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "report_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "delta_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# The kit's model of this register file has other ports than its LEF and Liberty.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement"

# Lockup latches where a scan chain passes from the clk flops to the clk_ctl
# flops; they only pass data in shift.
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "scan lockup latches between the clk and clk_ctl flops of six chains"
