include = "signoff/dcr_engine.limits.toml"
design = "design.json"
patience = 4

# clk_ctl is the edge-aligned divide-by-two of the chip clock (the
# specification, Clocks), so the two keep a fixed phase
related_clocks = [["clk", "clk_ctl"]]

# A stage's database can be judged alone with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/8_final.odb"
gds = "$flow/8_final.gds"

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

# The chip joins each M7 strap at its two ends, at the die's north and
# south edges, since the stack has nothing above M7. VDD strap centres
# lie at x = 6.544 + 10.8 k um and VSS ones at 6.16 + 10.8 k um (k = 0 to 32).
[power]
sources.VDD = [
  ["M7", 6.544, 0.1], ["M7", 6.544, 180.5], ["M7", 17.344, 0.1], ["M7", 17.344, 180.5],
  ["M7", 28.144, 0.1], ["M7", 28.144, 180.5], ["M7", 38.944, 0.1], ["M7", 38.944, 180.5],
  ["M7", 49.744, 0.1], ["M7", 49.744, 180.5], ["M7", 60.544, 0.1], ["M7", 60.544, 180.5],
  ["M7", 71.344, 0.1], ["M7", 71.344, 180.5], ["M7", 82.144, 0.1], ["M7", 82.144, 180.5],
  ["M7", 92.944, 0.1], ["M7", 92.944, 180.5], ["M7", 103.744, 0.1], ["M7", 103.744, 180.5],
  ["M7", 114.544, 0.1], ["M7", 114.544, 180.5], ["M7", 125.344, 0.1], ["M7", 125.344, 180.5],
  ["M7", 136.144, 0.1], ["M7", 136.144, 180.5], ["M7", 146.944, 0.1], ["M7", 146.944, 180.5],
  ["M7", 157.744, 0.1], ["M7", 157.744, 180.5], ["M7", 168.544, 0.1], ["M7", 168.544, 180.5],
  ["M7", 179.344, 0.1], ["M7", 179.344, 180.5], ["M7", 190.144, 0.1], ["M7", 190.144, 180.5],
  ["M7", 200.944, 0.1], ["M7", 200.944, 180.5], ["M7", 211.744, 0.1], ["M7", 211.744, 180.5],
  ["M7", 222.544, 0.1], ["M7", 222.544, 180.5], ["M7", 233.344, 0.1], ["M7", 233.344, 180.5],
  ["M7", 244.144, 0.1], ["M7", 244.144, 180.5], ["M7", 254.944, 0.1], ["M7", 254.944, 180.5],
  ["M7", 265.744, 0.1], ["M7", 265.744, 180.5], ["M7", 276.544, 0.1], ["M7", 276.544, 180.5],
  ["M7", 287.344, 0.1], ["M7", 287.344, 180.5], ["M7", 298.144, 0.1], ["M7", 298.144, 180.5],
  ["M7", 308.944, 0.1], ["M7", 308.944, 180.5], ["M7", 319.744, 0.1], ["M7", 319.744, 180.5],
  ["M7", 330.544, 0.1], ["M7", 330.544, 180.5], ["M7", 341.344, 0.1], ["M7", 341.344, 180.5],
  ["M7", 352.144, 0.1], ["M7", 352.144, 180.5],
]
sources.VSS = [
  ["M7", 6.16, 0.1], ["M7", 6.16, 180.5], ["M7", 16.96, 0.1], ["M7", 16.96, 180.5],
  ["M7", 27.76, 0.1], ["M7", 27.76, 180.5], ["M7", 38.56, 0.1], ["M7", 38.56, 180.5],
  ["M7", 49.36, 0.1], ["M7", 49.36, 180.5], ["M7", 60.16, 0.1], ["M7", 60.16, 180.5],
  ["M7", 70.96, 0.1], ["M7", 70.96, 180.5], ["M7", 81.76, 0.1], ["M7", 81.76, 180.5],
  ["M7", 92.56, 0.1], ["M7", 92.56, 180.5], ["M7", 103.36, 0.1], ["M7", 103.36, 180.5],
  ["M7", 114.16, 0.1], ["M7", 114.16, 180.5], ["M7", 124.96, 0.1], ["M7", 124.96, 180.5],
  ["M7", 135.76, 0.1], ["M7", 135.76, 180.5], ["M7", 146.56, 0.1], ["M7", 146.56, 180.5],
  ["M7", 157.36, 0.1], ["M7", 157.36, 180.5], ["M7", 168.16, 0.1], ["M7", 168.16, 180.5],
  ["M7", 178.96, 0.1], ["M7", 178.96, 180.5], ["M7", 189.76, 0.1], ["M7", 189.76, 180.5],
  ["M7", 200.56, 0.1], ["M7", 200.56, 180.5], ["M7", 211.36, 0.1], ["M7", 211.36, 180.5],
  ["M7", 222.16, 0.1], ["M7", 222.16, 180.5], ["M7", 232.96, 0.1], ["M7", 232.96, 180.5],
  ["M7", 243.76, 0.1], ["M7", 243.76, 180.5], ["M7", 254.56, 0.1], ["M7", 254.56, 180.5],
  ["M7", 265.36, 0.1], ["M7", 265.36, 180.5], ["M7", 276.16, 0.1], ["M7", 276.16, 180.5],
  ["M7", 286.96, 0.1], ["M7", 286.96, 180.5], ["M7", 297.76, 0.1], ["M7", 297.76, 180.5],
  ["M7", 308.56, 0.1], ["M7", 308.56, 180.5], ["M7", 319.36, 0.1], ["M7", 319.36, 180.5],
  ["M7", 330.16, 0.1], ["M7", 330.16, 180.5], ["M7", 340.96, 0.1], ["M7", 340.96, 180.5],
  ["M7", 351.76, 0.1], ["M7", 351.76, 180.5],
]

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
reason = "scan lockup latches where a scan chain passes from the clk flops to the clk_ctl flops"

# Inputs that the specification leaves unread (Interface, Record formats:
# fields not listed are ignored on input; Registers: every access is 32 bits
# wide at a byte address, and PARK_AGE, the only writable register, holds
# bits 15:0, so write data bits 31:16 and their strobes are not read)
[[allow]]
what = "unread_input"
names = [
  "order_data[100]", "order_data[101]", "order_data[102]", "order_data[103]", "order_data[104]", "order_data[105]", "order_data[106]", "order_data[107]", "order_data[108]", "order_data[109]", "order_data[110]", "order_data[111]", "order_data[112]", "order_data[113]", "order_data[114]", "order_data[115]", "order_data[116]", "order_data[117]", "order_data[118]", "order_data[119]", "order_data[120]", "order_data[121]", "order_data[122]", "order_data[123]", "order_data[124]", "order_data[125]", "order_data[126]", "order_data[127]",
  "report_data[110]", "report_data[111]", "report_data[112]", "report_data[113]", "report_data[114]", "report_data[115]", "report_data[116]", "report_data[117]", "report_data[118]", "report_data[119]", "report_data[120]", "report_data[121]", "report_data[122]", "report_data[123]", "report_data[124]", "report_data[125]", "report_data[126]", "report_data[127]",
  "axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]",
  "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]",
]
reason = "order_data 127:100 and report_data 127:110 are unlisted fields, ignored on input; AXI addresses are word-aligned; PARK_AGE takes bits 15:0 only"

# AXI responses are OKAY (00) or SLVERR (10) only (Interface, Registers)
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR, never EXOKAY or DECERR, so bit 0 of each response is 0"
