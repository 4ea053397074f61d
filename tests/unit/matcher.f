rtl/sig_hash.sv
rtl/window_loader.sv
rtl/slot_pool.sv
rtl/match_window.sv
tests/unit/matcher_tb.sv
