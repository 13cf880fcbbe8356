#!/bin/sh
# Bad inputs for the register-file clock-gate benches and for the wrapper's
# own checks; each must fail its run with the message named below.
# usage, from the repository root: sh tests/regfile_gate/cases.sh
set -u
out=${BUILD:-build}/regfile_gate/cases
threads=${THREADS:-3}
wrapper=rtl/hitbuf_regfile.sv
probe=tests/regfile_gate/regfile_clock_probe.sv

# each bench with the partition whose files it is built from, as in its
# sign-off configuration, and a define of its own; the derivative's bank takes
# its design's RAYS_PER_BANK and the wrapper at its 64 words
benches="regfile_gate_tb:hitbuf_anyhit anyhit_gate_tb:hitbuf_anyhit bank_gate_tb:hitbuf_bank
  regfile_gate_tb:hitbuf_bank_r32:REGFILE_WORDS=64 bank_gate_tb:hitbuf_bank_r32"

rm -rf "$out"
mkdir -p "$out"

# models of the macro and of every clock gate cell the project keeps
models="tb/fakeregfile_128x64.sv model/fakeregfile_64x64.sv $(ls tb/kit/ICG*.sv tests/kit/ICG*.sv 2>/dev/null)"
kit_cells=$(grep -v '^//' tests/unit/kit_cells.f | grep -v '^-' | sed "s|\$FLOW_HOME|$FLOW_HOME|")
missed=0

# build DIR BENCH DESIGN WRAPPER DEFINE: a bench on a partition's files, with
# WRAPPER in place of the wrapper, the design's defines and DEFINE, in DIR
build() {
  dir=$1
  bench=$2
  design=$3
  defines=$(python3 -c "import json; print(' '.join(f'+define+{name}={value}' for name, value in json.load(open('designs/$design.json')).get('defines', {}).items()))")
  if [ -n "$5" ]; then
    defines="$defines +define+$5"
  fi
  files=""
  for file in $(python3 -c "import json; print(' '.join(json.load(open('designs/$design.json'))['files']))"); do
    if [ "$file" = "$wrapper" ]; then
      files="$files $4"
    else
      files="$files $file"
    fi
  done
  mkdir -p "$dir"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique $defines \
    --top-module "$bench" --build-jobs "$threads" -Mdir "$dir/obj" -o bench \
    $models $kit_cells $files $probe "tests/regfile_gate/$bench.sv" > "$dir/build.log" 2>&1
}

# run DIR PLUSARGS...: one run, logged, without the simulator's report lines
run() {
  dir=$1
  shift
  "$dir/obj/bench" "$@" +period_ns=0.937 2>&1 | grep -v '^- ' > "$dir/run.log"
}

# a copy of the wrapper with one connection of one gate changed; the edit must
# change exactly one line, or the case has not run
mutate() {
  copy=$1
  instance=$2
  connection=$3
  value=$4
  mkdir -p "$(dirname "$copy")"
  sed "/ $instance (/,/);/ s/\.$connection *([a-z_]*)/.$connection ($value)/" $wrapper > "$copy"
  changed=$(diff $wrapper "$copy" | grep -c '^>')
  [ "$changed" -eq 1 ]
}

# caught or not, by a message that the log must hold
verdict() {
  name=$1
  log=$2
  message=$3
  if grep -q '^BENCH PASS$' "$log"; then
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

# the wrapper as it is: both seeds of sign-off must pass, or no case below means anything
# parse ENTRY: bench, design, define, and a label that tells the derivative's runs apart
parse() {
  bench=${1%%:*}
  rest=${1#*:}
  design=${rest%%:*}
  define=""
  if [ "$rest" != "$design" ]; then
    define=${rest#*:}
  fi
  label=$bench${design#${design%_r32}}
}

for entry in $benches; do
  parse "$entry"
  dir=$out/clean/$label
  if ! build "$dir" "$bench" "$design" $wrapper "$define"; then
    tail -20 "$dir/build.log"
    echo "clean $label: does not build"
    exit 1
  fi
  for seed in 1 2; do
    run "$dir" +seed=$seed
    if ! grep -q '^BENCH PASS$' "$dir/run.log"; then
      tail -10 "$dir/run.log"
      echo "clean $label: seed $seed fails on the wrapper as it is"
      exit 1
    fi
  done
  echo "clean $label: BENCH PASS with seeds 1 and 2"
done

# every bench on a broken wrapper: run_benches CASE COPY MESSAGE, each run must fail with MESSAGE
run_benches() {
  for entry in $benches; do
    parse "$entry"
    dir=$out/$1/$label
    if ! build "$dir" "$bench" "$design" "$2" "$define"; then
      tail -20 "$dir/build.log"
      echo "$1 $label: not run, the bench does not build"
      missed=1
      continue
    fi
    run "$dir" +seed=1
    verdict "$1 $label" "$dir/run.log" "$3"
  done
}

# gates stuck open or shut, and gates that ignore scan_en: every bench must
# fail on the gate's own pin
for gate in read write; do
  case $gate in
    read) pin=rclk ;;
    write) pin=wclk ;;
  esac
  for fault in open shut shift_ignored; do
    case_name=${gate}_gate_$fault
    copy=$out/$case_name/hitbuf_regfile.sv
    case $fault in
      open) mutate "$copy" u_${gate}_gate enable "1'b1" ;;
      shut) mutate "$copy" u_${gate}_gate enable "1'b0" ;;
      shift_ignored) mutate "$copy" u_${gate}_gate scan_en "1'b0" ;;
    esac
    if [ $? -ne 0 ]; then
      echo "$case_name: not run, the wrapper's u_${gate}_gate has no such connection"
      missed=1
      continue
    fi
    run_benches "$case_name" "$copy" "^error: .*$pin"
  done
done

# the macro's exact enables let through in shift
for gate in read write; do
  case $gate in
    read) pin=rclk; enable=rd_en ;;
    write) pin=wclk; enable=wr_en ;;
  esac
  case_name=${gate}_enable_in_shift
  copy=$out/$case_name/hitbuf_regfile.sv
  mkdir -p "$out/$case_name"
  sed "s/assign ${enable}_func = $enable & ~scan_en;/assign ${enable}_func = $enable;/" $wrapper > "$copy"
  if [ "$(diff $wrapper "$copy" | grep -c '^>')" -ne 1 ]; then
    echo "$case_name: not run, the wrapper has no such assignment"
    missed=1
    continue
  fi
  run_benches "$case_name" "$copy" "^error: .*$pin's exact enable is high in a shift cycle"
done

# the wrapper's own checks, right after reset, before the macro's check arms;
# the same-word case must be caught by the wrapper and not by the macro
for fault in same_word read_without_clock_enable write_without_clock_enable; do
  case $fault in
    same_word) message="hitbuf_regfile: read and write of word 5 in one cycle" ;;
    read_without_clock_enable) message="hitbuf_regfile: read without its clock enable" ;;
    write_without_clock_enable) message="hitbuf_regfile: write without its clock enable" ;;
  esac
  case_name=assert_$fault
  dir=$out/$case_name
  mkdir -p "$dir"
  ln -s ../clean/regfile_gate_tb/obj "$dir/obj"
  run "$dir" +seed=1 +fault=$fault
  verdict $case_name "$dir/run.log" "$message"
  if grep -q 'fakeregfile_128x64: read and write' "$dir/run.log"; then
    echo "$case_name: the macro's own check fired too, so the case does not show the wrapper's"
    missed=1
  fi
done

if [ $missed -ne 0 ]; then
  echo "regfile gate cases: MISS"
  exit 1
fi
echo "regfile gate cases: all caught"
