rtl/sig_hash.sv
tests/unit/sig_hash_tb.sv
