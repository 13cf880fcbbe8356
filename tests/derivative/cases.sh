#!/bin/sh
# Bad inputs for the derivative's extra benches: copies of the bank's RTL in
# which a slot at or above RAYS_PER_BANK reaches a live ray or a commit
# (bank_range_tb, and the commit probe bound into every run), or with one of the
# faults that the derivative's mutants left alive (bank_release_tb). Each must
# fail its run with the message named below.
# usage, from the repository root: sh tests/derivative/cases.sh
set -u
out=${BUILD:-build}/derivative/cases
threads=${THREADS:-3}
benches="bank_range_tb bank_release_tb"
design=designs/hitbuf_bank_r32.json
defines=+define+RAYS_PER_BANK=32

rm -rf "$out"
mkdir -p "$out"

models="model/fakeregfile_64x64.sv $(ls tb/kit/ICG*.sv)"
kit_cells=$(grep -v '^//' tests/unit/kit_cells.f | grep -v '^-' | sed "s|\$FLOW_HOME|$FLOW_HOME|")
files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")
missed=0

# build DIR BENCH: a bench on the RTL copy in DIR/rtl, with the commit probe bound into the
# bank's committed-buffer writer
build() {
  dir=$1
  bench=$2
  sources=""
  for file in $files; do
    sources="$sources $dir/$file"
  done
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique $defines \
    --top-module $bench --build-jobs "$threads" -Mdir "$dir/obj_$bench" -o bench \
    $models $kit_cells $sources tests/derivative/commit_probe.sv tests/derivative/$bench.sv \
    > "$dir/build_$bench.log" 2>&1
}

# run DIR BENCH SEED: one run, logged, without the simulator's report lines. The commit probe's
# errors do not stop the run, so that the bench's own checks still report.
run() {
  "$1/obj_$2/bench" +seed=$3 +period_ns=0.937 +verilator+error+limit+1000 2>&1 | grep -v '^- ' > "$1/run_$2.log"
}

# passed LOG: the bench passed and no assertion failed, the commit probe's among them
passed() {
  grep -q '^BENCH PASS$' "$1" && ! grep -q 'Assertion failed' "$1"
}

# copy DIR: the RTL as it is, in DIR/rtl
copy() {
  mkdir -p "$1"
  cp -r rtl "$1/"
}

# edit DIR FILE EXPRESSION COUNT: a sed expression on one file of the copy,
# which must change exactly COUNT lines, or the case has not run
edit() {
  target=$1/rtl/$2
  sed -i "$3" "$target"
  changed=$(diff "rtl/$2" "$target" | grep -c '^>')
  [ "$changed" -eq "$4" ]
}

# caught or not, by a message that the log must hold
verdict() {
  name=$1
  log=$2
  message=$3
  if passed "$log"; then
    echo "$name: not caught, the bench passed"
    missed=1
  elif grep -q "$message" "$log"; then
    echo "$name: caught: $(grep -m1 "$message" "$log")"
  else
    echo "$name: not caught, the run failed without \"$message\""
    tail -5 "$log"
    missed=1
  fi
}

# the RTL as it is: both seeds of sign-off must pass, or no case below means anything
dir=$out/clean
copy "$dir"
for bench in $benches; do
  if ! build "$dir" $bench; then
    tail -20 "$dir/build_$bench.log"
    echo "clean $bench: does not build"
    exit 1
  fi
  for seed in 1 2; do
    run "$dir" $bench $seed
    if ! passed "$dir/run_$bench.log"; then
      tail -10 "$dir/run_$bench.log"
      echo "clean $bench: seed $seed fails on the RTL as it is"
      exit 1
    fi
  done
  echo "clean $bench: BENCH PASS with seeds 1 and 2, no commit out of range"
done

# case NAME BENCH MESSAGE: build and run the copy that the edits made
case_run() {
  if ! build "$out/$1" $2; then
    tail -20 "$out/$1/build_$2.log"
    echo "$1: not run, the bench does not build"
    missed=1
    return
  fi
  run "$out/$1" $2 1
  verdict "$1" "$out/$1/run_$2.log" "$3"
}

# one_case NAME BENCH MESSAGE FILE EXPRESSION COUNT [FILE EXPRESSION COUNT ...]: a copy of the
# RTL with each edit made, then its run. An edit that does not change COUNT lines leaves the case
# not run, which counts as a miss.
one_case() {
  name=$1
  bench=$2
  message=$3
  shift 3
  copy "$out/$name"
  while [ $# -gt 0 ]; do
    if ! edit "$out/$name" "$1" "$2" "$3"; then
      echo "$name: not run, $1 has no such lines"
      missed=1
      return
    fi
    shift 3
  done
  case_run "$name" "$bench" "$message"
}

# the edits of bank_commit that most cases below share: a candidate's or an end's slot at or
# above RAYS_PER_BANK is no longer an error, and slots 32 to 63 read the activity of 0 to 31
candidate_alias="s/assign r_slot_error = (r_cand_slot >= SLOT_W'(RAYS_PER_BANK));/assign r_slot_error = 1'b0;/; s/assign named_active = {{(NAMED_SLOTS - RAYS_PER_BANK){1'b0}}, ray_active};/assign named_active = {ray_active, ray_active};/"
end_alias="s/assign r_end_slot_error = (r_end_slot >= SLOT_W'(RAYS_PER_BANK));/assign r_end_slot_error = 1'b0;/; s/assign named_active = {{(NAMED_SLOTS - RAYS_PER_BANK){1'b0}}, ray_active};/assign named_active = {ray_active, ray_active};/"

# slots 32 to 63 read the state of slots 0 to 31, and no candidate is out of range;
# the candidate is then culled against the out-of-range distance 0, and not reported
one_case alias_candidate bank_range_tb "^error: .*opaque candidate for slot .*: 0 protocol errors, expected 1" \
  bank_commit.sv "$candidate_alias" 2

# with slots 32 to 63 reading the distances of slots 0 to 31 too, the candidate commits
# and its update names slot 40
one_case alias_distance bank_range_tb "^error: .*distance update for slot" \
  bank_commit.sv "$candidate_alias" 2 \
  bank_dreg.sv "s/assign distance\[s\] = '0;/assign distance[s] = distance[s - RAYS_PER_BANK];/" 1

# the same copy seen inside the bank: the committed-buffer writer commits slot 40, whose
# ray_half read lies outside its RAYS_PER_BANK bits; the probe's message in alias_distance's run
verdict commit_out_of_range "$out/alias_distance/run_bank_range_tb.log" "commit for slot .*, at or above RAYS_PER_BANK"

# the same for ends: an end of slot 40 finds slot 8 active, and no error is reported
one_case alias_end bank_range_tb "^error: .*end of slot .*: 0 protocol errors, expected 1" \
  bank_commit.sv "$end_alias" 2

# and the ray state matches an end on the slot's low bits, so slot 40's end ends ray 8
one_case end_low_bits bank_range_tb "^error: .*end of slot .*: a return" \
  bank_commit.sv "$end_alias" 2 \
  bank_ray.sv "s/assign end_here = end_apply \&\& (end_slot == SLOT_W'(s));/assign end_here = end_apply \&\& (end_slot[SLOT_ADDR_W-1:0] == SLOT_ADDR_W'(s));/" 1

# the derivative's surviving mutants, each as an edit of the RTL

# a return still held no longer blocks the release of slot 8 (mutant 15 of the bank's second draw)
one_case release_before_return bank_release_tb "^error: .*released for its ray .* while the return of ray .* is held" \
  bank_ray.sv "s/return_pending\[s\]\[h\] <= 1'b1;/return_pending[s][h] <= (s != 8);/" 1

# a release of any slot also clears slot 9's pending release (mutant 31 of the bank's second draw)
one_case release_lost bank_release_tb "^error: .*slot 9" \
  bank_ray.sv "s/^        free_select = '0;$/        free_select = 32'h0000_0200;/" 1

# kind 3 on a valid tag ends the search (mutant 7 of the bank's second draw)
one_case kind3_ends_search bank_release_tb "^error: .*kind 3 on a valid tag: 1 updates, 1 with end" \
  bank_kind_decode.sv "s/u_keep_inv0 (.A (kind\[0\])/u_keep_inv0 (.A (1'b0)/" 1

# every slot active from reset (mutant 28 of the bank's first draw)
one_case active_from_reset bank_range_tb "^error: .*candidate and end of slot 3 before any begin: 0 protocol errors" \
  bank_ray.sv "s/^        ray_active\[s\] <= 1'b0;$/        ray_active[s] <= 1'b1;/" 1

# slot 13 taken as at or above the slot after the last to finish when it is below it, and the
# reverse (mutant 29 of the bank's first draw, at one slot)
one_case finish_order_inverted bank_release_tb "^error: .*finish order" \
  bank_ray.sv "s/ready_upper\[s\] = ready\[s\] \&\& (SLOT_W'(s) >= finish_next);/ready_upper[s] = ready[s] \&\& ((SLOT_W'(s) >= finish_next) != (s == 13));/" 1

# a word with a candidate error holds, as if it had two (mutant 93 of the bank's first draw)
one_case error_holds bank_range_tb "^error: .*ten words with slot errors took" \
  bank_commit.sv "s/|| (cand_error \\&\\& end_error);/|| cand_error;/" 1

# a begin writes while its word is held in stage R (mutant 103 of the bank's first draw)
one_case begin_while_held bank_range_tb "^error: .*a held word with two errors and a begin behind it" \
  bank_commit.sv "s/assign beg_write = r_valid \\&\\& r_beg \\&\\& c_advance;/assign beg_write = r_valid \\&\\& r_beg;/" 1

if [ $missed -ne 0 ]; then
  echo "derivative cases: MISS"
  exit 1
fi
echo "derivative cases: all caught"
