#!/bin/sh
# Bad inputs for the IR share check (make ir-share-cases), each a copy with one thing changed.
#   partition_over   the bank's sign-off report reads 0.90% on VDD, over its 0.75% share
#   top_power_high   every top cell draws 40 times its sign-off power
#   landing_moved    one landing of the bank's committed sources stands 1 um off
#   current_missing  the bank's run has no VDD current file
set -e
cases=$1
signoff_dir=$2

mkdir -p $cases/partition_over/hitbuf_bank
python3 - $signoff_dir/hitbuf_bank/report.json $cases/partition_over/hitbuf_bank/report.json <<'PY'
import json, re, sys
report = json.load(open(sys.argv[1]))
for item in report["checks"]["ir"]["items"]:
    if item["name"] == "drop/VDD":
        item["text"] = re.sub(r"^\s*[0-9.]+ %", "0.90 %", item["text"])
json.dump(report, open(sys.argv[2], "w"))
PY
ln -s $(realpath $signoff_dir/hitbuf_bank/ir) $cases/partition_over/hitbuf_bank/ir

mkdir -p $cases/top_power_high/power
awk -F'\t' 'BEGIN { OFS = "\t" } NR == 1 { print; next } { $NF = $NF * 40; print }' \
  $signoff_dir/hitbuf/power/instances.tsv > $cases/top_power_high/power/instances.tsv

mkdir -p $cases/landing_moved
cp signoff/hitbuf_anyhit_landings.toml $cases/landing_moved/
sed 's/\["M6", 3.518, 2.980\]/["M6", 4.518, 2.980]/' signoff/hitbuf_bank_landings.toml > $cases/landing_moved/hitbuf_bank_landings.toml
if cmp -s signoff/hitbuf_bank_landings.toml $cases/landing_moved/hitbuf_bank_landings.toml; then
  echo "landing_moved: the point to move was not found"
  exit 1
fi

mkdir -p $cases/current_missing/hitbuf_bank/ir
cp $signoff_dir/hitbuf_bank/report.json $cases/current_missing/hitbuf_bank/
cp $signoff_dir/hitbuf_bank/ir/VSS.current.csv $cases/current_missing/hitbuf_bank/ir/
