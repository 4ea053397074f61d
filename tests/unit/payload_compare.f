tb/macros/sram_fault.sv
tb/macros/fakeregfile_64x64.sv
rtl/clock_gate.sv
rtl/macro_clock_gate.sv
rtl/sram_2p_64x64.sv
rtl/payload_store.sv
rtl/record_compare.sv
tests/unit/payload_compare_tb.sv
