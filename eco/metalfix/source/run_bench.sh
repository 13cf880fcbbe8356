#!/bin/sh
# run_bench.sh COPY OUT MODEL...
# Builds the copy's top-level bench from its design.json and runs every bench
# run that it lists, as the base's bench is run. A run passes on its last line.
# BENCH_VERILATOR gives the simulator's command line (tools/sim.mk).
copy=$1
out=$2
shift 2
models="$*"

mkdir -p "$out/logs"

# sources as the copy's design.json names them, RTL first
sources=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"] + design["bench"]["files"]))' "$copy/design.json") || exit 1
runs=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["bench"]["plusargs"]))' "$copy/design.json") || exit 1
period_ns=$(python3 -c '
import json, sys
print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$copy/design.json") || exit 1

if ! $BENCH_VERILATOR --top-module hitbuf_tb -I"$copy/tb" -Mdir "$out/obj" -o hitbuf_tb \
    $models $sources > "$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "metalfix bench: the bench does not build"
  exit 1
fi

rm -f "$out/failed.txt"
echo "$runs" | while read -r plusargs; do
  name=$(echo "$plusargs" | sed -e 's/+//g' -e 's/ /,/g')
  start=$(date +%s.%N)
  "$out/obj/hitbuf_tb" $plusargs +period_ns=$period_ns > "$out/logs/$name.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$out/logs/$name.log" | tail -1)
  printf '%-24s %-12s %6.1f s\n' "$name" "$last" "$seconds"
  # as sign-off judges a run: the last line, and no failure anywhere before it
  if [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$out/logs/$name.log"; then
    echo "$name" >> "$out/failed.txt"
  fi
done
grep -h '^FIGURE' "$out"/logs/*.log

if [ -s "$out/failed.txt" ]; then
  echo "metalfix bench: failed runs: $(cat "$out/failed.txt" | tr '\n' ' ')"
  exit 1
fi
