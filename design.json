{
  "top": "sra",
  "files": [
    "rtl/sra_reset_sync.sv",
    "rtl/sra_clkgate.sv",
    "rtl/sra_sram.sv",
    "rtl/sra_csr.sv",
    "rtl/sra_axis_in.sv",
    "rtl/sra_ctrl.sv",
    "rtl/sra_strip_buf.sv",
    "rtl/sra_bin.sv",
    "rtl/sra_corr_lag.sv",
    "rtl/sra_corr.sv",
    "rtl/sra_div.sv",
    "rtl/sra_peak.sv",
    "rtl/sra_fit.sv",
    "rtl/sra_rsmp_rom.sv",
    "rtl/sra_rsmp_lane.sv",
    "rtl/sra_rsmp.sv",
    "rtl/sra_acc.sv",
    "rtl/sra_psum_io.sv",
    "rtl/sra.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.666667, "target_ns": 0.666667},
    {"port": "lite_clk", "period_ns": 1.333333, "target_ns": 1.333333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "lite_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sra_tb",
    "files": ["tb/sra_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=flat",
      "+test=gains",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=late",
      "+test=tlast",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=commands"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sra_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/sra_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
