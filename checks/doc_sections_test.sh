#!/bin/bash
# Usage: doc_sections_test.sh SCRATCH
set -u
scratch=$1

# GOOD REPOSITORY
python3 checks/doc_sections.py . || exit 1

# BAD CASE
# A copy whose specification loses one cited heading, and whose README cites a section that no
# document has, must fail on both.
rm -rf "$scratch"
mkdir -p "$scratch"
git ls-files -z | xargs -0 cp --parents -t "$scratch" || exit 1
git -C "$scratch" init -q && git -C "$scratch" add -A || exit 1
sed -i '/^Protocol models$/{N;s/Protocol models\n-*/Models\n------/}' "$scratch/doc/spec.rst"
echo 'See the integration notes, section Nowhere at all.' >> "$scratch/README.rst"
python3 checks/doc_sections.py "$scratch" > "$scratch.log" 2>&1
status=$?
missing=0
for pattern in "section 'Protocol models" "integration notes, section 'Nowhere at all"; do
  if ! grep -q "^FAIL .*$pattern" "$scratch.log"; then
    echo "doc sections: FAIL the bad copy does not report $pattern"
    missing=1
  fi
done
rm -rf "$scratch"
if [ $status -eq 0 ] || [ $missing -ne 0 ]; then
  echo "doc sections: FAIL the bad copy is not told apart (see $scratch.log)"
  exit 1
fi
echo "doc sections: the bad copy fails as it must"
