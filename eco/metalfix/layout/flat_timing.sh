#!/bin/sh
# flat_timing.sh BASE_TOP FIX_TOP SDC OUT
# Flat timing of a fixed hierarchy and of its base, at both corners in both modes, by the
# project's flat timing script. The base runs first and lists its clock arrivals; the fix is
# held to them at every register, besides the limits. BASE_FLOW_DIR and FIX_FLOW_DIR hold the
# partitions of each, PNR_RUN runs the router's shell, CPUS pins it. Exits 1 if the base or the
# fix misses: the base's run is its verdict as well as the fix's reference.
base_top=$1
fix_top=$2
sdc=$3
out=$4

rm -rf "$out"
mkdir -p "$out"
status=0
for mode in func shift; do
  for corner in slow fast; do
    echo "== base, $mode, $corner"
    base=$out/base_${mode}_$corner
    base_result=0
    FLOW_DIR=$BASE_FLOW_DIR FLAT_TOP=$base_top FLAT_SDC=$sdc FLAT_CORNER=$corner FLAT_MODE=$mode \
      FLAT_ARRIVALS=$base.arrivals taskset -c "$CPUS" $PNR_RUN checks/flat_timing.tcl > "$base.txt" 2>&1 || base_result=1
    grep -E '^(pass|MISS|level|all|top|u_|pin|spread|flat timing)' "$base.txt" | sed -E 's/^(pass|MISS)  /\1  base: /'
    if [ $base_result -ne 0 ] || ! grep -q '^flat timing: pass' "$base.txt"; then
      grep -q '^MISS' "$base.txt" || echo "MISS  base, $mode, $corner: flat timing ended without its verdict (report $base.txt)"
      status=1
    fi
    if [ ! -s "$base.arrivals" ]; then
      echo "MISS  base, $mode, $corner: no clock arrivals to compare with"
      tail -3 "$base.txt"
      status=1
      continue
    fi

    echo "== fix, $mode, $corner"
    fix=$out/fix_${mode}_$corner
    FLOW_DIR=$FIX_FLOW_DIR FLAT_TOP=$fix_top FLAT_SDC=$sdc FLAT_CORNER=$corner FLAT_MODE=$mode \
      FLAT_REFERENCE=$base.arrivals FLAT_ARRIVALS=$fix.arrivals \
      taskset -c "$CPUS" $PNR_RUN checks/flat_timing.tcl > "$fix.txt" 2>&1 || status=1
    grep -E '^(pass|MISS|level|all|top|u_|pin|spread|arrivals|flat timing)' "$fix.txt"
    grep -q '^flat timing: pass' "$fix.txt" || { tail -3 "$fix.txt"; status=1; }
  done
done

FLAT_DIR=$out tclsh checks/metalfix/flat_table.tcl > "$out/table.txt" || status=1
cat "$out/table.txt"
[ $status -eq 0 ] && echo "flat timing of the fix: pass" || echo "flat timing of the fix: MISS"
exit $status
