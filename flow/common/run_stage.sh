#!/bin/sh
# run_stage.sh STAMP OUTPUT INPUT... -- COMMAND
# The command runs only when the content of an input differs from the last run, or the output is missing.
stamp=$1
output=$2
shift 2
inputs=""
while [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
shift

sums=$(sha256sum $inputs) || exit 1
if [ -e "$output" ] && [ -e "$stamp" ] && [ "$sums" = "$(cat "$stamp")" ]; then
  echo "unchanged: $output"
  exit 0
fi

rm -f "$stamp"
echo "running: $output"
start=$(date +%s)
sh -c "$1" || { echo "failed: $output"; exit 1; }
echo "done: $output in $(( $(date +%s) - start )) s"
echo "$sums" > "$stamp"
