#!/bin/bash
# Hand-off views of one revision of the top, written from its final database into OUT.
# usage: write_views.sh REVISION SOURCE SDC OUT
# SOURCE holds final.{odb,def,gds,v} of the top; the partitions come from FLOW_DIR, but for those
# in RELEASED_PARTITIONS, which a derivative's top places from RELEASE_FLOW_DIR.
# The environment gives PNR_RUN, FLOW_DIR, CPUS, THREADS and COMMIT.
set -u
revision=$1
source_dir=$2
sdc=$3
out=$4
work=$(dirname "$out")/work/$revision
partitions="hitbuf_bank hitbuf_anyhit"

fail() {
  echo "handoff $revision: $*"
  exit 1
}

partition_dir() {
  case " ${RELEASED_PARTITIONS:-} " in
    *" $1 "*) echo "$RELEASE_FLOW_DIR/$1" ;;
    *) echo "$FLOW_DIR/$1" ;;
  esac
}

# inputs, all present before anything is written
inputs="$source_dir/final.odb $source_dir/final.def $source_dir/final.gds $source_dir/final.v $sdc"
for partition in $partitions; do
  partition_flow=$(partition_dir $partition)
  inputs="$inputs $partition_flow/final.odb $partition_flow/final.v"
  for corner in SS FF TT; do
    inputs="$inputs $partition_flow/views/${partition}_$corner.lib"
  done
done
for input in $inputs; do
  [ -s "$input" ] || fail "missing input $input"
done

rm -rf "$out" "$work"
mkdir -p "$out" "$work/logs"

# The sources are summed before and after, so a layout rebuilt during the run stops it.
sum_inputs() {
  for input in $inputs; do
    echo "$(sha256sum "$input" | cut -d' ' -f1) $(date -u -r "$input" '+%Y-%m-%dT%H:%M:%SZ') $input"
  done
}
sum_inputs > "$work/sources_before.txt"

# one layout session; a failed one stops the revision
run() {
  local name=$1
  local script=$2
  shift 2
  if ! env "$@" HANDOFF_REVISION=$revision HANDOFF_OUT=$out HANDOFF_WORK=$work HANDOFF_FLOW=$FLOW_DIR \
    HANDOFF_COMMIT=$COMMIT THREADS=$THREADS taskset -c $CPUS $PNR_RUN handoff/$script > "$work/logs/$name.log" 2>&1; then
    tail -5 "$work/logs/$name.log"
    fail "session $name failed (log $work/logs/$name.log)"
  fi
}

# layout, netlists: the flow's own files
cp "$source_dir/final.gds" "$out/hitbuf.gds"
cp "$source_dir/final.v" "$out/hitbuf.v"
for partition in $partitions; do
  cp "$(partition_dir $partition)/final.v" "$out/$partition.v"
done

# abstract and pin order
run abstract abstract.tcl HANDOFF_DATABASE=$source_dir/final.odb

# timing models and parasitics, one corner a session
for corner in slow fast typical; do
  run "hitbuf_$corner" corner_views.tcl HANDOFF_LEVEL=hitbuf HANDOFF_CORNER=$corner \
    HANDOFF_DATABASE=$source_dir/final.odb HANDOFF_SDC=$sdc
done
for partition in $partitions; do
  for corner in slow fast; do
    run "${partition}_$corner" corner_views.tcl HANDOFF_LEVEL=$partition HANDOFF_CORNER=$corner \
      HANDOFF_DATABASE=$(partition_dir $partition)/final.odb
  done
done

# constraints by mode
for mode in func shift; do
  run "constraints_$mode" constraints.tcl HANDOFF_LEVEL=hitbuf HANDOFF_CORNER=slow SIGNOFF_MODE=$mode \
    HANDOFF_DATABASE=$source_dir/final.odb HANDOFF_SDC=$sdc
done

# sources of this hand-off
sum_inputs > "$work/sources_after.txt"
if ! cmp -s "$work/sources_before.txt" "$work/sources_after.txt"; then
  diff "$work/sources_before.txt" "$work/sources_after.txt"
  fail "a source changed while the views were written"
fi
{
  echo "# hitbuf $revision hand-off, written by handoff/write_views.sh at commit $COMMIT"
  echo "# source files: SHA-256, time of last change, path"
  cat "$work/sources_after.txt"
} > "$out/sources.txt"
echo "handoff $revision: written to $out"
