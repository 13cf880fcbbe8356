#!/bin/bash
# Each hand-off view of one revision read back by the tool that will use it, one line a view.
# usage: check_views.sh REVISION SOURCE OUT
# The DEF that the pins are held to is SOURCE/final.def. The environment gives PNR_RUN, KLAYOUT,
# PLATFORM_DIR and CPUS, and HANDOFF_PARTS and HANDOFF_EMPTY where the layout's cells differ from
# the release's: each placed cell with its count, and the cells drawn without layout.
set -u
revision=$1
source_dir=$2
out=$3
log_dir=$(dirname "$out")/work/$revision/logs
mkdir -p "$log_dir"
status=0

# a check that cannot run fails as one that finds a mismatch does
check() {
  local name=$1
  shift
  local log=$log_dir/check_$name.log
  local result=0
  "$@" > "$log" 2>&1 || result=$?
  local verdict='^[a-z ]+(SS|FF|TT)?: (pass|MISS)'
  grep -E "$verdict" "$log" | sed "s/^/$revision /"
  if [ $result -ne 0 ]; then
    status=1
    grep -q -E "$verdict" "$log" && grep -q ': MISS' "$log" \
      || echo "$revision $name: MISS: the check could not run (exit $result) (log $log)"
  elif ! grep -q -E "$verdict" "$log"; then
    status=1
    echo "$revision $name: MISS: the check printed no verdict (log $log)"
  fi
}

check lef env HANDOFF_LEF=$out/hitbuf.lef HANDOFF_DEF=$source_dir/final.def HANDOFF_CELL=hitbuf \
  taskset -c $CPUS $PNR_RUN handoff/check_lef.tcl
for corner in SS FF TT; do
  check "liberty_$corner" env HANDOFF_LEF=$out/hitbuf.lef HANDOFF_NETLIST=$out/hitbuf.v HANDOFF_CELL=hitbuf \
    HANDOFF_CORNER_NAME=$corner HANDOFF_MODEL=$out/hitbuf_$corner.lib \
    taskset -c $CPUS $PNR_RUN handoff/check_liberty.tcl
done
for corner in SS FF; do
  check "spef_$corner" env HANDOFF_VIEWS=$out HANDOFF_CORNER_NAME=$corner HANDOFF_SPEF=$out/hitbuf_$corner.spef \
    taskset -c $CPUS $PNR_RUN handoff/check_parasitics.tcl
done
for mode in func shift; do
  check "sdc_$mode" env HANDOFF_VIEWS=$out HANDOFF_REVISION=$revision HANDOFF_MODE=$mode \
    taskset -c $CPUS $PNR_RUN handoff/check_constraints.tcl
done
check pin_order env HANDOFF_PINS=$out/hitbuf_pins.csv HANDOFF_DEF=$source_dir/final.def \
  tclsh handoff/check_pin_order.tcl
# the release's four banks, any-hit partition and 25 register files
parts=${HANDOFF_PARTS:-"hitbuf_bank:4 hitbuf_anyhit:1 fakeregfile_128x64:25"}
empty=${HANDOFF_EMPTY:-fakeregfile_128x64}
check gds taskset -c $CPUS $KLAYOUT -b -r handoff/check_gds.py -rd gds=$out/hitbuf.gds -rd lef=$out/hitbuf.lef \
  -rd pins=$out/hitbuf_pins.csv -rd lyt=$PLATFORM_DIR/KLayout/asap7.lyt -rd cell=hitbuf \
  -rd parts="$parts" -rd empty="$empty"

exit $status
