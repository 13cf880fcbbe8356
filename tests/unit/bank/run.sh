#!/bin/sh
# run from the repository root
set -e
out=${BUILD:-build}/bank_rtl/verilator
mkdir -p $out

verilator --binary --timing -Wno-fatal --top-module bank_tb -f tests/unit/bank/bank.f -Mdir $out/obj -o bank_tb > $out/build.log
$out/obj/bank_tb | tee $out/run.log
grep -q '^BENCH PASS' $out/run.log
