rtl/me_array.sv
rtl/me_array_row.sv
rtl/me_block_buffer.sv
rtl/me_clock_gate.sv
rtl/me_config_capture.sv
rtl/me_cost.sv
rtl/me_fetch.sv
rtl/me_projection.sv
rtl/me_rank.sv
rtl/me_regs.sv
rtl/me_reset_sync.sv
rtl/me_result.sv
rtl/me_rf_64x64.sv
rtl/me_scheduler.sv
rtl/me_seed.sv
rtl/me_sram_64x256.sv
rtl/me_sync_level.sv
rtl/me_sync_toggle.sv
rtl/me_test_mux.sv
rtl/me_window_buffer.sv
rtl/seaward_me.sv
tb/macros/fakeram7_64x256.v
tb/macros/fakeregfile_64x64.v
tb/cells/AND2x2_ASAP7_75t_L.v
tb/cells/ICGx1_ASAP7_75t_L.v
tb/cells/INVx1_ASAP7_75t_L.v
tb/cells/OR2x2_ASAP7_75t_L.v
tb/seaward_me_tb.sv
