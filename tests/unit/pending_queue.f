tb/macros/sram_fault.sv
tb/macros/fakeregfile_128x64.sv
rtl/clock_gate.sv
rtl/macro_clock_gate.sv
rtl/sram_2p_128x64.sv
rtl/exp_ingress.sv
rtl/pending_queue.sv
tests/unit/pending_queue_tb.sv
