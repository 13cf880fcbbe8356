#!/bin/sh
# compare.sh NAME REFERENCE CURRENT
# Passes when CURRENT, with ".g_array." read as ".", is REFERENCE byte for byte. The register file
# wrapper places its macro under a generate block that picks the 64- or 128-word macro, so the
# macro instances of the current RTL are named one block deeper than release 1.3's.
name=$1
reference=$2
current=$3

for netlist in "$reference" "$current"; do
  if [ ! -s "$netlist" ]; then
    echo "MISS  $name: no netlist $netlist"
    exit 1
  fi
done

renamed=$current.renamed
sed 's/\.g_array\././g' "$current" > "$renamed" || exit 1

if cmp -s "$reference" "$renamed"; then
  echo "same  $name: $(grep -c ';' "$reference") statements, $(wc -c < "$reference") bytes"
  exit 0
fi

first=$(cmp "$reference" "$renamed" | sed 's/.*line //')
echo "MISS  $name: differs from line $first"
diff "$reference" "$renamed" | head -8 | sed 's/^/      /'
exit 1
