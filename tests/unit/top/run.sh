#!/bin/sh
set -e
out=${BUILD:-build}/top_rtl/smoke
mkdir -p $out

# lint
verilator --lint-only -Wall --top-module hitbuf tests/unit/top/lint.vlt \
  -f tests/unit/top/rtl.f tests/unit/top/smoke_pkg.sv tests/unit/top/ICGx1_ASAP7_75t_R.sv \
  tests/unit/top/bank_stub.sv tests/unit/top/anyhit_stub.sv

# bench
verilator --binary --timing --timescale 1ns/100fs -Wno-fatal -Wno-lint -Wno-style --top-module top_smoke_tb \
  -Mdir $out -f tests/unit/top/rtl.f -f tests/unit/top/bench.f -j 4 > $out/build.log
$out/Vtop_smoke_tb +verilator+error+limit+1000 | tee $out/run.log
grep -q "^BENCH PASS" $out/run.log

# candidate to update and return path through the partitions' own RTL
verilator --binary --timing --timescale 1ns/100fs -Wno-fatal -Wno-lint -Wno-style --top-module top_path_tb \
  -Mdir $out/path -f tests/unit/top/rtl.f -f tests/unit/top/partitions.f tests/unit/top/top_path_tb.sv -j 4 > $out/path_build.log
$out/path/Vtop_path_tb +verilator+error+limit+1000 | tee $out/path_run.log
grep -q "^BENCH PASS" $out/path_run.log
