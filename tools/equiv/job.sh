#!/bin/sh
# job.sh LEVEL "CLOCKS" "LIBERTY" > job.yaml
# Paths in the job are relative to the folder that the check runs in.
level=$1
clocks=$2
liberty=$3

quoted_list() {
  list=""
  for item in $1; do
    list="$list${list:+, }'$item'"
  done
  echo "[$list]"
}

echo "input_paths:"
echo "  - ['in/ref.v', 'in/ref.v.boxes']"
echo "  - ['in/net.v', 'in/ref.v.boxes']"
echo "verilog_design1_top: '$level'"
echo "verilog_design2_top: '$level'"
echo "liberty_files: $(quoted_list "$liberty")"
echo "mode: replace"
echo "golden_x: free"
echo "coarse_cells: true"
echo "clock: $(quoted_list "$clocks")"

# with two clocks the pulse guard cannot run; crossings are judged by sign-off
set -- $clocks
if [ $# -gt 1 ]; then
  echo "control_rule: off"
fi

# scan shift is out of the claim: the flops' scan pins and the clock gates' test enable hold still
echo "constants: {scan_en: 0}"

# the hints ask for the inferred clock gates to stand for enables
echo "clock_gates: as_enables"
echo "hints: ['in/hints']"
echo "threads: ${EQUIV_THREADS:-3}"
echo "budget_wall_s: ${EQUIV_WALL_S:-1800}"
echo "report_json: 'report.json'"
echo "log_file: 'eqcheck.log'"
