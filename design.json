{
  "top": "pfl_linker",
  "files": [
    "rtl/pfl_pkg.sv",
    "rtl/pfl_clock_gate.sv",
    "rtl/pfl_sync.sv",
    "rtl/pfl_reset_sync.sv",
    "rtl/pfl_sram_1p.sv",
    "rtl/pfl_sram_2p.sv",
    "rtl/pfl_dist_unit.sv",
    "rtl/pfl_match_lane.sv",
    "rtl/pfl_acc_bank.sv",
    "rtl/pfl_neutral.sv",
    "rtl/pfl_formatter.sv",
    "rtl/pfl_trk_binner.sv",
    "rtl/pfl_clu_binner.sv",
    "rtl/pfl_track_store.sv",
    "rtl/pfl_cluster_store.sv",
    "rtl/pfl_window.sv",
    "rtl/pfl_sweep.sv",
    "rtl/pfl_regs.sv",
    "rtl/pfl_apb_if.sv",
    "rtl/pfl_mbist.sv",
    "rtl/pfl_linker.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.451, "target_ns": 6.451},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "pfl_linker_tb",
    "files": ["tb/pfl_linker_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=banks",
      "+test=full",
      "+test=config",
      "+test=resets",
      "+test=limits",
      "+test=fullevent +promised=1",
      "+test=linkburst",
      "+test=random",
      "+test=mbist",
      "+test=modes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pfl_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/pfl_linker_func.sdc"]},
  "goal": {"figure": "cells", "claimed": 105000},
  "lineage": {"kind": "own", "documents": []}
}
