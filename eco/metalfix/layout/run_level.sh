#!/bin/sh
# run_level.sh NAME
# One level of the metal fix into OUT_DIR/NAME, from a copy of its base in OUT_DIR/base/NAME.
# Reads LEVEL, BASE_DIR, OUT_DIR, SDC, CHANGES, THREADS, CPUS and PNR_RUN.
name=$1
results=$OUT_DIR/$name
base=$OUT_DIR/base/$name
partition=no
[ "$LEVEL" = hitbuf ] || partition=yes

stage() {
  LEVEL=$LEVEL RESULTS=$results BASE_DIR=$base FLOW_DIR=$OUT_DIR THREADS=$THREADS CHANGES=$CHANGES \
    taskset -c "$CPUS" $PNR_RUN eco/metalfix/layout/$1.tcl > "$results/logs/$1.log" 2>&1
}

fail() {
  echo "failed: metal fix $name $1"
  [ -e "$results/logs/$1.log" ] && tail -20 "$results/logs/$1.log"
  exit 1
}

view() {
  env LEVEL=$LEVEL STAGE=views RESULTS=$results FLOW_DIR=$OUT_DIR THREADS=$THREADS $2 \
    taskset -c "$CPUS" $PNR_RUN flow/stages/views.tcl > "$results/logs/views$1.log" 2>&1 || fail "views$1"
}

timing() {
  label=$1
  corner=$2
  mode=$3
  shift 3
  env LEVEL=$LEVEL THREADS=$THREADS TIMING_LABEL=$label TIMING_CORNER=$corner TIMING_MODE=$mode TIMING_SDC=$SDC \
    TIMING_REPORT=$results/reports/timing.txt "$@" \
    taskset -c "$CPUS" $PNR_RUN eco/metalfix/layout/timing.tcl > "$results/logs/timing_${label}_${corner}_$mode.log" 2>&1 \
    || fail "timing_${label}_${corner}_$mode"
}

# copies of the base
# Each level's files are taken together, so that a base rebuilt meanwhile cannot mix into the
# comparisons; the tops' base timing and flat timing read the partitions' copies.
rm -rf "$results" "$base"
mkdir -p "$results/logs" "$results/reports" "$results/views" "$base"
echo "metal fix $name: $CHANGES on $BASE_DIR"
for file in final.odb final.def final.v final.spef; do
  cp "$BASE_DIR/$file" "$base/" || fail copy
done
if [ $partition = yes ]; then
  cp -R "$BASE_DIR/views" "$base/views" || fail copy
fi
start=$(date +%s)

# reconnect and route
# A spare tie whose pin the held wiring shuts in is passed over for the next nearest.
attempt=1
while :; do
  stage reconnect || fail reconnect
  stage route && break
  blocked=$(sed -n 's/.*No access point for \(spare_[^/ ]*\)\/.*/\1/p' "$results/logs/route.log" | sort -u)
  if [ -z "$blocked" ] || [ $attempt -ge 8 ]; then
    fail route
  fi
  echo "spare pin shut in by held wiring, passed over: $blocked"
  echo "$blocked" >> "$results/excluded_spares.txt"
  attempt=$((attempt + 1))
done

RESULTS=$results tclsh eco/metalfix/layout/splice.tcl > "$results/logs/splice.log" 2>&1 || fail splice
stage finish || fail finish
echo "metal fix $name layout: $(( $(date +%s) - start )) s"

# a partition's views by the flow's views stage, and its abstract against the base's
if [ $partition = yes ]; then
  view _slow VIEW_CORNER=slow
  view _fast VIEW_CORNER=fast
  view _typical VIEW_CORNER=typical
  view "" ""
  BASE_LEF=$base/views/$LEVEL.lef FIX_LEF=$results/views/$LEVEL.lef tclsh checks/metalfix/same_abstract.tcl \
    > "$results/reports/abstract.txt" 2>&1 || { cat "$results/reports/abstract.txt"; fail abstract; }
fi

# timing of the base and the fix, with the fix's parasitics per corner
for corner in slow fast; do
  for mode in func shift; do
    timing base $corner $mode TIMING_DATABASE=$base/final.odb FLOW_DIR=$OUT_DIR/base
  done
done
timing fix slow func TIMING_DATABASE=$results/final.odb FLOW_DIR=$OUT_DIR TIMING_SPEF=$results/final_SS.spef
timing fix fast func TIMING_DATABASE=$results/final.odb FLOW_DIR=$OUT_DIR TIMING_SPEF=$results/final_FF.spef
timing fix slow shift TIMING_DATABASE=$results/final.odb FLOW_DIR=$OUT_DIR
timing fix fast shift TIMING_DATABASE=$results/final.odb FLOW_DIR=$OUT_DIR

# rerouted nets: exactly the touched ones
BASE_DEF=$base/final.def FIX_DEF=$results/final.def TOUCHED=$results/touched_nets.txt \
  tclsh checks/metalfix/rerouted_nets.tcl > "$results/reports/rerouted_nets.txt" 2>&1
result=$?

RESULTS=$results LEVEL=$name tclsh eco/metalfix/layout/summary.tcl > "$results/reports/summary.txt" || result=1
cat "$results/reports/summary.txt"
exit $result
