rtl/tmc_clock_gate.sv
rtl/tmc_sync.sv
rtl/tmc_cfg_bridge.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
tb/unit/tmc_cfg_bridge_tb.sv
