--timescale 1ns/1ps
-f tests/unit/anyhit/rtl.f
tests/unit/anyhit/anyhit_tb.sv
