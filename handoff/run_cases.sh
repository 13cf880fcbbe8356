#!/bin/bash
# Bad copies of rev A's views, each of which its check must refuse with the mismatch named.
# usage: run_cases.sh VIEWS SOURCE CASES
# VIEWS is a written hand-off folder, SOURCE the folder of its final DEF, CASES a scratch folder.
# The environment gives PNR_RUN, PLATFORM_DIR and CPUS.
set -u
views=$1
source_dir=$2
cases=$3
status=0
rm -rf "$cases"
mkdir -p "$cases"

# judge CASE EXPECTED COMMAND...: caught only if the check fails and names the mismatch
judge() {
  local case=$1
  local expected=$2
  shift 2
  local result=0
  "$@" > "$cases/$case.log" 2>&1 || result=$?
  if [ $result -ne 0 ] && grep -q -F "$expected" "$cases/$case.log"; then
    echo "caught: $case: $(grep -m1 -F "$expected" "$cases/$case.log")"
  else
    echo "not caught: $case exited $result (log $cases/$case.log)"
    status=1
  fi
}

# make CASE SOURCE COPY: the case's own script writes the bad copy
make_copy() {
  if ! tclsh "tests/cases/handoff/$1.tcl" "$2" "$3" > "$cases/$1_make.log" 2>&1; then
    echo "not made: $1 (log $cases/$1_make.log)"
    status=1
    return 1
  fi
}

case=pin_order_pin_moved
if make_copy $case "$views/hitbuf_pins.csv" "$cases/$case.csv"; then
  judge $case "ret_valid is at" env HANDOFF_PINS=$cases/$case.csv HANDOFF_DEF=$source_dir/final.def \
    tclsh handoff/check_pin_order.tcl
fi

case=liberty_pin_renamed
if make_copy $case "$views/hitbuf_SS.lib" "$cases/$case.lib"; then
  judge $case "ret_ready_late" env HANDOFF_LEF=$views/hitbuf.lef HANDOFF_NETLIST=$views/hitbuf.v HANDOFF_CELL=hitbuf \
    HANDOFF_CORNER_NAME=SS HANDOFF_MODEL=$cases/$case.lib taskset -c $CPUS $PNR_RUN handoff/check_liberty.tcl
fi

case=lef_pin_moved
if make_copy $case "$views/hitbuf.lef" "$cases/$case.lef"; then
  judge $case "ret_valid is M" env HANDOFF_LEF=$cases/$case.lef HANDOFF_DEF=$source_dir/final.def HANDOFF_CELL=hitbuf \
    taskset -c $CPUS $PNR_RUN handoff/check_lef.tcl
fi

case=lef_band_blocked
if make_copy $case "$views/hitbuf.lef" "$cases/$case.lef"; then
  judge $case "M7 obstructed in 1 spans" env HANDOFF_LEF=$cases/$case.lef HANDOFF_DEF=$source_dir/final.def \
    HANDOFF_CELL=hitbuf taskset -c $CPUS $PNR_RUN handoff/check_lef.tcl
fi

case=spef_net_dropped
if make_copy $case "$views/hitbuf_SS.spef" "$cases/$case.spef"; then
  judge $case "loads without parasitics" env HANDOFF_VIEWS=$views HANDOFF_CORNER_NAME=SS HANDOFF_SPEF=$cases/$case.spef \
    taskset -c $CPUS $PNR_RUN handoff/check_parasitics.tcl
fi

# the constraints check reads its netlists beside the copy
case=sdc_budget_edited
mkdir -p "$cases/$case"
for netlist in hitbuf hitbuf_bank hitbuf_anyhit; do
  ln -s "$(realpath "$views/$netlist.v")" "$cases/$case/$netlist.v"
done
if make_copy $case "$views/hitbuf_func.sdc" "$cases/$case/hitbuf_func.sdc"; then
  judge $case "cand0_valid has an external delay of 469" env HANDOFF_VIEWS=$cases/$case HANDOFF_REVISION=rev_a \
    HANDOFF_MODE=func taskset -c $CPUS $PNR_RUN handoff/check_constraints.tcl
fi

exit $status
