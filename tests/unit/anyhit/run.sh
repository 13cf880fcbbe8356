#!/bin/sh
# run from the repository root
set -e
out=${BUILD:-build}/anyhit_rtl/verilator
mkdir -p $out

# lint
verilator --lint-only -Wall --top-module hitbuf_anyhit tests/unit/anyhit/lint.vlt -f tests/unit/anyhit/rtl.f

# smoke bench
verilator --binary --timing -Wno-fatal --top-module anyhit_tb -f tests/unit/anyhit/bench.f -Mdir $out/obj -o anyhit_tb > $out/build.log
$out/obj/anyhit_tb | tee $out/run.log
grep -q '^BENCH PASS$' $out/run.log
