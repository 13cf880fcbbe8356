#!/bin/sh
# synth_level.sh LEVEL RTL RESULTS SDC FLOW_DIR
# Synthesizes one level from the RTL folder RTL with the project's synthesis
# script and the base's constraints, into RESULTS/synth.v. The script reads
# its RTL from rtl/ by module name, so it runs in a folder of links where rtl/
# is the copy's and everything else is the project's own.
# SYNTH_RUN gives the command line (tools/tools.mk), THREADS and FLOW_PIN the
# threads and cores.
level=$1
rtl=$(realpath "$2")
results=$(realpath -m "$3")
sdc=$4
flow_dir=$(realpath -m "$5")
root=$(pwd)

rm -rf "$results"
mkdir -p "$results/reports" "$results/work"
ln -s "$rtl" "$results/work/rtl"
for folder in flow constraints tools; do
  ln -s "$root/$folder" "$results/work/$folder"
done

cd "$results/work"
LEVEL=$level RESULTS=$results THREADS=$THREADS FLOW_DIR=$flow_dir SDC=$sdc \
  $FLOW_PIN $SYNTH_RUN > "$results/synth.log" 2>&1
status=$?
tail -3 "$results/synth.log"
if [ $status -ne 0 ] || [ ! -s "$results/synth.v" ]; then
  echo "metalfix synthesis of $level failed, see $results/synth.log"
  exit 1
fi
