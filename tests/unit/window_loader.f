rtl/sig_hash.sv
rtl/window_loader.sv
rtl/slot_pool.sv
tests/unit/window_loader_tb.sv
