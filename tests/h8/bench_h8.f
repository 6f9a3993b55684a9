rtl/tmc_clock_gate.sv
rtl/tmc_sync.sv
rtl/tmc_reset_sync.sv
rtl/tmc_sram_32x46.sv
rtl/tmc_sram_256x32.sv
rtl/tmc_sram_128x64.sv
rtl/tmc_track_ingest.sv
rtl/tmc_stub_ingest.sv
rtl/tmc_event_ctrl.sv
rtl/tmc_station.sv
rtl/tmc_pair_stream.sv
rtl/tmc_mac_pe.sv
rtl/tmc_mlp_array.sv
rtl/tmc_output_layer.sv
rtl/tmc_winner.sv
rtl/tmc_cand_out.sv
rtl/tmc_ahb_slave.sv
rtl/tmc_cfg_bridge.sv
rtl/tmc_top_h8.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
tb/cells/INVx1_ASAP7_75t_L.sv
tb/cells/AO22x1_ASAP7_75t_L.sv
tb/macros/fakeram_32x46.sv
tb/macros/fakeram7_256x32.sv
tb/macros/fakeram7_128x64.sv
tests/h8/tmc_tb_h8.sv
