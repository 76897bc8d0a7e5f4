#!/bin/bash
# Usage: release_checksum_test.sh RELEASE LAYOUT DEF
set -u
release=$1
layout=$2
def=$3
line=$(awk -v release="$release" -v layout="$layout" '$1 == release && (NF > 4 ? $5 : "released") == layout' flow/releases.tsv)
if [ -z "$line" ] || [ "$(echo "$line" | wc -l)" -ne 1 ]; then
  echo "release checksum: release $release has no single $layout row in flow/releases.tsv"
  exit 1
fi
set -- $line
stage=$3
checksum=$4
if [ "$(basename "$def" .def)" != "$stage" ]; then
  echo "release checksum: release $release's final stage is $stage, not $(basename "$def" .def)"
  exit 1
fi

# GOOD LAYOUT
actual=$(sha256sum < "$def" | cut -d ' ' -f 1) || exit 1
if [ "$actual" != "$checksum" ]; then
  echo "release checksum: FAIL $def has sha256 $actual, release $release has $checksum"
  exit 1
fi

# BAD CASE
# One coordinate of the first placed component moved by one unit must fail.
bad=$(dirname "$def")/release_checksum_bad.def
awk '!done && / PLACED \( [0-9]+ [0-9]+ \)/ { sub(/ PLACED \( [0-9]+/, "&1"); done = 1 } { print }' "$def" > "$bad"
moved=$(cmp "$def" "$bad" > /dev/null; echo $?)
bad_sum=$(sha256sum < "$bad" | cut -d ' ' -f 1)
rm -f "$bad"
if [ "$moved" -ne 1 ] || [ "$bad_sum" = "$checksum" ]; then
  echo "release checksum: FAIL the copy with a moved component is not told apart"
  exit 1
fi
echo "release checksum: $def equals release $release's $layout layout ($stage, sha256 ${checksum:0:8}...${checksum: -8}); a copy with one component moved does not"
