rtl/clock_gate.sv
rtl/sig_hash.sv
rtl/rsp_ingress.sv
tests/unit/rsp_ingress_tb.sv
