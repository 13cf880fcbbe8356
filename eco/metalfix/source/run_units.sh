#!/bin/sh
# run_units.sh COPY
# Unit benches of the units that the metal fix changes, on the copy: the
# any-hit partition, the bank, the top's smoke and path benches, and the
# reference model's own test. Each runs from the copy's folder, where its file
# lists name the copy's sources, and writes under the copy's own build folder.
# BENCH_VERILATOR gives the simulator's command line (tools/sim.mk).
copy=$1
cd "$copy" || exit 1
mkdir -p build
failed=""

for unit in anyhit bank top; do
  echo "== unit $unit"
  if BUILD=build sh tests/unit/$unit/run.sh > build/unit_$unit.log 2>&1; then
    grep '^BENCH PASS' build/unit_$unit.log | tail -1
  else
    tail -5 build/unit_$unit.log
    failed="$failed $unit"
  fi
done

# reference model; its test prints its count of failed cases
echo "== unit model"
mkdir -p build/model
if $BENCH_VERILATOR --top-module model_test -Mdir build/model -o model_test \
     rtl/hitbuf_pkg.sv model/hitbuf_model_pkg.sv model/tests/model_test.sv > build/model/build.log 2>&1 \
   && build/model/model_test > build/unit_model.log 2>&1 \
   && grep -q ' passed, 0 failed$' build/unit_model.log; then
  grep ' passed, ' build/unit_model.log
else
  tail -5 build/unit_model.log build/model/build.log 2> /dev/null
  failed="$failed model"
fi

if [ -n "$failed" ]; then
  echo "metalfix units: failed:$failed"
  exit 1
fi
echo "metalfix units: all pass"
