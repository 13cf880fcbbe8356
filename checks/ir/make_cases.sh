#!/bin/sh
# Bad inputs for the IR share check (make ir-share-cases), each a copy with one thing changed.
#   partition_over   the bank's sign-off report reads 0.90% on VDD, over its 0.75% share
#   top_power_high   every top cell draws 40 times its sign-off power
#   landing_moved    the first VDD landing of the bank's committed sources stands 1 um east
#   current_missing  the bank's run has no VDD current file
# usage: make_cases.sh CASES SIGNOFF_DIR [VARIANT]
# A grade or derivative (VARIANT) has its runs and configurations under NAME_VARIANT.
set -e
cases=$1
signoff_dir=$2
suffix=${3:+_$3}
bank_run=$signoff_dir/hitbuf_bank$suffix
top_run=$signoff_dir/hitbuf$suffix

# the landings file that a partition's configuration includes
landings_file() {
  python3 - signoff/$1$suffix.toml <<'PY'
import sys, tomllib
included = tomllib.load(open(sys.argv[1], "rb")).get("include", [])
included = [included] if isinstance(included, str) else included
print(*[path for path in included if path.endswith("_landings.toml")])
PY
}

mkdir -p $cases/partition_over/hitbuf_bank
python3 - $bank_run/report.json $cases/partition_over/hitbuf_bank/report.json <<'PY'
import json, re, sys
report = json.load(open(sys.argv[1]))
for item in report["checks"]["ir"]["items"]:
    if item["name"] == "drop/VDD":
        item["text"] = re.sub(r"^\s*[0-9.]+ %", "0.90 %", item["text"])
json.dump(report, open(sys.argv[2], "w"))
PY
ln -s $(realpath $bank_run/ir) $cases/partition_over/hitbuf_bank/ir

mkdir -p $cases/top_power_high/power
awk -F'\t' 'BEGIN { OFS = "\t" } NR == 1 { print; next } { $NF = $NF * 40; print }' \
  $top_run/power/instances.tsv > $cases/top_power_high/power/instances.tsv

mkdir -p $cases/landing_moved
bank_landings=$(landings_file hitbuf_bank)
cp $(landings_file hitbuf_anyhit) $cases/landing_moved/
python3 - $bank_landings $cases/landing_moved/$(basename $bank_landings) <<'PY'
import re, sys
text = open(sys.argv[1]).read()
first = re.search(r'(sources\.VDD = \[\["M6", )([0-9.]+)(, [0-9.]+\])', text)
if not first:
    sys.exit("landing_moved: no VDD landing to move")
moved = f"{first.group(1)}{float(first.group(2)) + 1.0:.3f}{first.group(3)}"
open(sys.argv[2], "w").write(text[:first.start()] + moved + text[first.end():])
PY
if cmp -s $bank_landings $cases/landing_moved/$(basename $bank_landings); then
  echo "landing_moved: the point to move was not found"
  exit 1
fi

mkdir -p $cases/current_missing/hitbuf_bank/ir
cp $bank_run/report.json $cases/current_missing/hitbuf_bank/
cp $bank_run/ir/VSS.current.csv $cases/current_missing/hitbuf_bank/ir/
