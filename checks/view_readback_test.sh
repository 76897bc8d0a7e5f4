#!/bin/bash
set -u
view=${READBACK_VIEW:-$VIEWS_DIR/$DESIGN_NAME}
layout=${READBACK_DEF:-$RESULTS_DIR/$FINAL_STAGE.def}
signoff=${READBACK_SIGNOFF:-build/signoff/$DESIGN_NAME}
out=${READBACK_DIR:-$RESULTS_DIR/checks/view_readback}
threads=${READBACK_THREADS:-3}
failed=0
mkdir -p "$out"

readback() {
  python3 checks/view_readback.py --view "$1" --def "$layout" --signoff "$signoff" --threads "$threads" \
    --out "$2" "${@:3}" > "$2.log" 2>&1
}

# VIEWS
if readback "$view" "$out/views"; then
  grep -v '^Warning' "$out/views.log"
else
  grep -v '^Warning' "$out/views.log"
  echo "view readback: fails on the views, see $out/views.log"
  failed=1
fi

# BROKEN COPIES
# The routed block's timing does not depend on the views, so the broken
# copies take it over from the run above when that run got so far.
if ! python3 tests/cases/view_readback_bad.py "$view" "$out/bad" > "$out/bad.log" 2>&1; then
  cat "$out/bad.log"
  echo "view readback: the broken copies could not be made"
  exit 1
fi
reuse=()
if [ -s "$out/views/flat_ss.tsv" ] && [ -s "$out/views/flat_ff.tsv" ]; then
  reuse=(--flat "$out/views")
fi

while read -r case expected; do
  readback "$out/bad/$case/$(basename "$view")" "$out/bad/$case" "${reuse[@]}"
  status=$?
  if [ $status -eq 0 ]; then
    echo "view readback: passes the case $case"
    failed=1
  elif ! grep -q -- "$expected" "$out/bad/$case.log"; then
    echo "view readback: the case $case does not show '$expected', see $out/bad/$case.log"
    failed=1
  elif grep -q -- "$expected" "$out/views.log"; then
    echo "view readback: the views show '$expected' as well, so the case $case proves nothing"
    failed=1
  else
    echo "view readback: fails the case $case with '$(grep -m 1 -- "$expected" "$out/bad/$case.log")'"
  fi
done <<'LIST'
pin_moved ^FAIL pins: fill_key\[3\] lies at M4 west
arc_removed ^FAIL ss timing: ring_in_data\[5\] hold is timed only in the routed block
obstruction_removed ^FAIL obstructions: .* of the layout's M3 lies outside
LIST

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "view readback: passes the views and fails each broken copy"
