rtl/reporter.sv
tests/unit/reporter_tb.sv
