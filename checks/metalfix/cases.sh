#!/bin/sh
# cases.sh LEVEL_DIR BASE_DIR FLAT_DIR OUT
# Bad inputs that the metal fix's own checks must refuse, made from a fixed level's results
# (LEVEL_DIR, a partition with its views), its base (BASE_DIR) and a flat timing folder. A case
# counts as caught only when its check exits non-zero with a MISS line or an error of its own.
level_dir=$1
base_dir=$2
flat_dir=$3
out=$4
level=$(basename "$level_dir")

rm -rf "$out"
mkdir -p "$out"
status=0

judge() {
  name=$1
  result=$2
  log=$3
  if [ "$result" -ne 0 ] && grep -qE '^(MISS|.*: no |.*error)' "$log"; then
    echo "caught: $name: $(grep -m1 -E '^(MISS|.*: no |.*error)' "$log")"
  else
    echo "not caught: $name exited $result"
    status=1
  fi
}

# rerouted nets: a touched net left out of the list
sed 1d "$level_dir/touched_nets.txt" > "$out/touched_short.txt"
BASE_DEF=$base_dir/final.def FIX_DEF=$level_dir/final.def TOUCHED=$out/touched_short.txt \
  tclsh checks/metalfix/rerouted_nets.tcl > "$out/touched_short.log" 2>&1
judge touched_short $? "$out/touched_short.log"

# rerouted nets: the base given as the fix, so no touched net differs
BASE_DEF=$base_dir/final.def FIX_DEF=$base_dir/final.def TOUCHED=$level_dir/touched_nets.txt \
  tclsh checks/metalfix/rerouted_nets.tcl > "$out/fix_is_base.log" 2>&1
judge fix_is_base $? "$out/fix_is_base.log"

# abstract: the first pin rectangle of the fix's abstract one grid step wider
awk '!done && /^ *RECT/ { $4 = sprintf("%.3f", $4 + 0.001); done = 1 } { print }' \
  "$level_dir/views/$level.lef" > "$out/pin_moved.lef"
BASE_LEF=$base_dir/views/$level.lef FIX_LEF=$out/pin_moved.lef tclsh checks/metalfix/same_abstract.tcl \
  > "$out/pin_moved.log" 2>&1
judge pin_moved $? "$out/pin_moved.log"

# flat timing table: the fix's report without its skew line
mkdir -p "$out/flat"
cp "$flat_dir"/*.txt "$out/flat/"
rm -f "$out/flat/table.txt"
grep -v 'skew across the hierarchy' "$flat_dir/fix_func_slow.txt" > "$out/flat/fix_func_slow.txt"
FLAT_DIR=$out/flat tclsh checks/metalfix/flat_table.tcl > "$out/skew_missing.log" 2>&1
judge skew_missing $? "$out/skew_missing.log"

exit $status
