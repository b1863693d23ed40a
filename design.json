{
  "top": "trevally_tfm",
  "files": [
    "rtl/tfm_sync.sv",
    "rtl/tfm_reset_sync.sv",
    "rtl/tfm_clock_gate.sv",
    "rtl/tfm_sram_2p_512x32.sv",
    "rtl/tfm_sram_1p_256x64.sv",
    "rtl/tfm_async_fifo.sv",
    "rtl/tfm_loader.sv",
    "rtl/tfm_delay_interp.sv",
    "rtl/tfm_lane.sv",
    "rtl/tfm_fusion.sv",
    "rtl/tfm_regs.sv",
    "rtl/tfm_sequencer.sv",
    "rtl/trevally_tfm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.696, "target_ns": 8.696},
    {"port": "acq_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "acq_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "trevally_tfm_tb",
    "files": ["tb/trevally_tfm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=settings",
      "+test=core_reset",
      "+test=acq_reset",
      "+test=framing",
      "+test=backpressure +seed=1",
      "+test=backpressure_held",
      "+test=extremes",
      "+test=extremes +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tfm_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/trevally_tfm_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
