#!/bin/sh
# one model run: generate the checker, compile it and run it.
# usage: check.sh OUTDIR MODEL NAME THREADS TIMEOUT EXPECT [CONSTANT: VALUE]...
# EXPECT is pass, or fail=MESSAGE for a run that must fail on MESSAGE
set -e
outdir=$1
model=$2
name=$3
threads=$4
limit=$5
expect=$6
shift 6

mkdir -p "$outdir"
source="$outdir/$name.m"
cp "$model" "$source"

# a variant sets constants of the model
for setting in "$@"; do
  constant=${setting%%:*}
  sed -i "s/^  $constant: .*;/  $setting;/" "$source"
  if ! grep -q "^  $setting;" "$source"; then
    echo "$name: FAIL, no constant $constant in $model"
    exit 1
  fi
done

# every state must have a next cycle or step: a state with none means that
# the environment's rules left it nowhere to go, which would hide behaviour
rumur --threads "$threads" --deadlock-detection stuck --output "$outdir/$name.c" "$source"

# never -march=native
gcc -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$outdir/$name" > "$outdir/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$outdir/$name.log" | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/ in [0-9]*s\.$//')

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
message=$(grep -E '^[[:space:]]*(Assertion failed:|invariant ".*" failed|liveness property ".*" violated|deadlock$)' "$outdir/$name.log" | head -1 | sed 's/^[[:space:]]*//')

echo "$name: $result ($states, $seconds s) $message"
case "$expect" in
  pass)
    [ "$result" = pass ] && exit 0
    ;;
  fail=*)
    wanted=${expect#fail=}
    if [ "$result" = fail ] && echo "$message" | grep -qF "$wanted"; then
      exit 0
    fi
    ;;
esac
echo "$name: expected $expect, see $outdir/$name.log"
exit 1
