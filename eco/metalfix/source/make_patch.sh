#!/bin/sh
# make_patch.sh BASE EDITED > abort.patch
# Writes the metal fix's patch: the difference between a copy of the base's
# sources and an edited copy of them (make metalfix-edit makes both, the
# edited one with the current patch applied). Files are diffed one at a time
# in path order, so the patch reads the same each time it is written.
base=$1
edited=$2
sources="rtl tb model protocol tests/unit design.json designs"

for tree in "$base" "$edited"; do
  if [ ! -d "$tree" ]; then
    echo "make_patch.sh: no tree $tree" >&2
    exit 1
  fi
done

files=$( (cd "$base" && find $sources -type f) && (cd "$edited" && find $sources -type f) )
files=$(echo "$files" | sort -u)
for file in $files; do
  if cmp -s "$base/$file" "$edited/$file"; then
    continue
  fi

  # diff exits 1 when the files differ, which is the normal case here
  diff -uN --label "a/$file" --label "b/$file" "$base/$file" "$edited/$file"
  if [ $? -gt 1 ]; then
    echo "make_patch.sh: diff failed on $file" >&2
    exit 1
  fi
done
