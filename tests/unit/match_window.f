rtl/match_window.sv
tests/unit/match_window_tb.sv
