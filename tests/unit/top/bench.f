tests/unit/top/smoke_pkg.sv
tests/unit/top/ICGx1_ASAP7_75t_R.sv
tests/unit/top/bank_stub.sv
tests/unit/top/anyhit_stub.sv
tests/unit/top/top_smoke_tb.sv
