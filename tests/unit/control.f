tb/macros/sram_fault.sv
tb/macros/fakeregfile_128x64.sv
tb/macros/fakeregfile_64x64.sv
tb/macros/fakeram_256x64.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/macro_clock_gate.sv
rtl/sram_2p_128x64.sv
rtl/sram_2p_64x64.sv
rtl/sram_1p_256x64.sv
rtl/reg_front.sv
rtl/reg_cdc.sv
rtl/csr.sv
rtl/event_log.sv
rtl/mbist_ctrl.sv
tests/unit/lane_group.sv
tests/unit/control_harness.sv
tests/unit/control_tb.sv
