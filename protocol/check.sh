#!/bin/sh
# one model run: generate the checker, compile it and run it.
# usage: check.sh OUTDIR MODEL NAME THREADS TIMEOUT pass|fail [CONSTANT: VALUE]
set -e
outdir=$1
model=$2
name=$3
threads=$4
limit=$5
expect=$6
setting=$7

mkdir -p "$outdir"
source="$outdir/$name.m"
cp "$model" "$source"

# a variant sets one constant of the model
if [ -n "$setting" ]; then
  constant=${setting%%:*}
  sed -i "s/^  $constant: .*;/  $setting;/" "$source"
  grep -q "^  $setting;" "$source"
fi

# the unit cannot stop, so deadlock is checked by the liveness property
rumur --threads "$threads" --deadlock-detection off --output "$outdir/$name.c" "$source"

# never -march=native
gcc -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$outdir/$name" > "$outdir/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$outdir/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, ran past $limit s"
  exit 1
fi
if grep -q "No error found" "$outdir/$name.log"; then
  result=pass
elif grep -q "error(s) found" "$outdir/$name.log"; then
  result=fail
else
  echo "$name: FAIL, no result in $outdir/$name.log"
  exit 1
fi

echo "$name: $result ($states, $seconds s)"
if [ "$result" != "$expect" ]; then
  echo "$name: expected $expect, see $outdir/$name.log"
  exit 1
fi
