#!/bin/sh
# make_copy.sh COPY PATCH
# Copies the base's sources into COPY and applies the metal fix's patch there.
# The base's files are never touched, so make still rebuilds the base.
set -e
copy=$1
patch_file=$2

# the sources that the patch may change, as the base has them
sources="rtl tb model protocol tests/unit design.json designs"

rm -rf "$copy"
mkdir -p "$copy"
for source in $sources; do
  mkdir -p "$copy/$(dirname "$source")"
  cp -R "$source" "$copy/$source"
done

# no fuzz: a hunk whose context moved in the base must fail here, not land
# somewhere else
patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d "$copy" < "$patch_file"
