{
  "top": "uaru_dbf",
  "files": [
    "rtl/dbf_pkg.sv",
    "rtl/dbf_ctl_pkg.sv",
    "rtl/dbf_sync.sv",
    "rtl/dbf_handshake.sv",
    "rtl/dbf_icg.sv",
    "rtl/dbf_clkmux.sv",
    "rtl/dbf_clkbuf.sv",
    "rtl/dbf_xcheck.sv",
    "rtl/dbf_sram_wt.sv",
    "rtl/dbf_sram_cap.sv",
    "rtl/dbf_clkgen.sv",
    "rtl/dbf_frontend.sv",
    "rtl/dbf_csa.sv",
    "rtl/dbf_csa8.sv",
    "rtl/dbf_beam.sv",
    "rtl/dbf_hb1.sv",
    "rtl/dbf_hb2.sv",
    "rtl/dbf_wtable.sv",
    "rtl/dbf_bs_regs.sv",
    "rtl/dbf_captrig.sv",
    "rtl/dbf_capctl.sv",
    "rtl/dbf_capture.sv",
    "rtl/dbf_outport.sv",
    "rtl/dbf_apb_regs.sv",
    "rtl/uaru_dbf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_bs", "period_ns": 0.83334, "target_ns": 0.83334},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "uaru_dbf_tb",
    "files": ["tb/sram/fakeram7_256x256.sv", "tb/sram/fakeram_256x64.sv", "tb/uaru_dbf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=phase +seed=3",
      "+test=apb +seed=1",
      "+test=capture +seed=2",
      "+test=codes +seed=3",
      "+test=rst_core +seed=4",
      "+test=rst_handshake +seed=8",
      "+test=rst_apb_odd +seed=5",
      "+test=rst_apb_even +seed=6",
      "+test=contention +seed=7",
      "+test=cap_start +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dbf_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/uaru_dbf_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["the reference paper on bit-stream digital beamforming"]}
}
