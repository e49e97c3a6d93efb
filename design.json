{
  "top": "dcr_engine",
  "files": [
    "rtl/dcr_pkg.sv",
    "rtl/dcr_clock_gate.sv",
    "rtl/dcr_sram_way.sv",
    "rtl/dcr_regfile.sv",
    "rtl/dcr_init.sv",
    "rtl/dcr_input.sv",
    "rtl/dcr_arbiter.sv",
    "rtl/dcr_bank.sv",
    "rtl/dcr_table.sv",
    "rtl/dcr_update.sv",
    "rtl/dcr_multiplier.sv",
    "rtl/dcr_exposure.sv",
    "rtl/dcr_park.sv",
    "rtl/dcr_output.sv",
    "rtl/dcr_control.sv",
    "rtl/dcr_control_core.sv",
    "rtl/dcr_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_ctl", "period_ns": 2.222, "target_ns": 2.222}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_ctl_n", "active": "low", "sync": true}],
  "bench": {
    "top": "dcr_tb",
    "files": ["tb/dcr_model.sv", "tb/dcr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=control_reset",
      "+test=axi",
      "+test=full_set",
      "+test=overflow_expiry",
      "+test=expiry_delay",
      "+test=backpressure",
      "+test=hazards",
      "+test=exposure"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/dcr_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
