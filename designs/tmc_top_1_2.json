{
  "top": "tmc_top",
  "files": [
    "rtl/tmc_clock_gate.sv",
    "rtl/tmc_sync.sv",
    "eco/rtl_1_2/tmc_reset_sync.sv",
    "eco/rtl_1_2/tmc_sram_32x46.sv",
    "eco/rtl_1_2/tmc_sram_256x32.sv",
    "eco/rtl_1_2/tmc_sram_128x64.sv",
    "rtl/tmc_track_ingest.sv",
    "rtl/tmc_stub_ingest.sv",
    "rtl/tmc_event_ctrl.sv",
    "rtl/tmc_station.sv",
    "rtl/tmc_pair_stream.sv",
    "rtl/tmc_mac_pe.sv",
    "eco/rtl_1_2/tmc_mlp_array.sv",
    "eco/rtl_1_2/tmc_output_layer.sv",
    "rtl/tmc_winner.sv",
    "rtl/tmc_cand_out.sv",
    "eco/rtl_1_2/tmc_ahb_slave.sv",
    "eco/rtl_1_2/tmc_cfg_bridge.sv",
    "eco/rtl_1_2/tmc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "tmc_tb",
    "files": ["tb/tmc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=random", "+test=errors", "+test=core_reset", "+test=hclk_reset",
                 "+test=run_control", "+test=ahb", "+test=bridge_reset", "+test=large", "+test=ties",
                 "+test=station_mask", "+test=mask_review"]
  },
  "spec": "doc/plan.rst",
  "model": "model/tmc_model.py",
  "macros": ["fakeram_32x46", "fakeram7_256x32", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/tmc_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
