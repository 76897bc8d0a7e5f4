#!/bin/bash
set -u
source_dir=$1
work=$2
base=${METAL_FIX_BASE:-13_vt}
list=$(ls "$source_dir"/revision_*.txt 2> /dev/null | head -n 1)
if [ -z "$list" ]; then
  echo "metal fix test: no revision gate list in $source_dir"
  exit 1
fi
rm -rf "$work"
failed=0

# One step of the stage, or the revision list, in a scratch folder of its own
run() {
  local folder=$1 name=$2 script=$3 step=$4 gates=$5
  mkdir -p "$folder/logs" "$folder/reports"
  [ -f "$folder/$base.odb" ] || cp "$source_dir/$base.odb" "$source_dir/$base.def" "$folder/"
  RESULTS_DIR=$folder REPORTS_DIR=$folder/reports LOG_DIR=$folder/logs METAL_FIX_BASE=$base METAL_FIX_STAGE=$name \
    METAL_FIX_GATES=$gates METAL_FIX_HOLD=1 METAL_FIX_STEP=$step REVISION_BASE=$base REVISION_VALUE=16 \
    REVISION_GATES=$folder/revision_16.txt $METAL_FIX_LAYOUT "$script" > "$folder/logs/$name.$step.log" 2>&1
}

expect() {
  local folder=$1 name=$2 script=$3 step=$4 gates=$5 message=$6
  local log=$folder/logs/$name.$step.log
  if run "$folder" "$name" "$script" "$step" "$gates"; then
    echo "metal fix test: $name passed, expected to stop"
    failed=1
  elif ! grep -q -- "$message" "$log"; then
    tail -n 5 "$log"
    echo "metal fix test: $name stopped without '$message'"
    failed=1
  else
    echo "metal fix test: $name stopped as expected ($message)"
  fi
}

# BAD GATE LISTS
# Names come from the trial's list and from the revision's tie and the spares in the base DEF
read -r sink pin tie_net <<< "$(grep -v '^#' "$list" | head -n 1)"
spare_buffer=$(grep -o -m 1 -E '^ *- spare_[a-z0-9_]+_buf ' "$source_dir/$base.def" | awk '{print $2}')
tie_high=$(grep -o -m 1 -E '^ *- [^ ]*u_revision\.u_tie_high ' "$source_dir/$base.def" | awk '{print $2}')
lists=$work/lists
mkdir -p "$lists"
echo "no_such_cell A $tie_net" > "$lists/missing_cell.txt"
echo "$sink $pin metal_fix_test_undriven" > "$lists/undriven.txt"
echo "$spare_buffer Y $tie_net" > "$lists/two_drivers.txt"
echo "$tie_high H $tie_net" > "$lists/driver_moved.txt"
: > "$lists/empty.txt"

expect "$work/lists" missing_cell flow/metal_fix.tcl connect "$lists/missing_cell.txt" "no cell no_such_cell"
expect "$work/lists" undriven flow/metal_fix.tcl connect "$lists/undriven.txt" "loads and no driver"
expect "$work/lists" two_drivers flow/metal_fix.tcl connect "$lists/two_drivers.txt" "has 2 drivers"
expect "$work/lists" driver_moved flow/metal_fix.tcl connect "$lists/driver_moved.txt" "is not a spare's pin or a sink"
expect "$work/lists" empty flow/metal_fix.tcl connect "$lists/empty.txt" "has no connection"
expect "$work/lists" revision flow/revision_gates.tcl - - "does not fit INFO bits 19:16"

# CHANGED CELLS AND HELD NETS
# The trial's list is connected and routed once. The last step then runs on copies of that, with
# the first cell's master changed in the snapshot, and with one wire of the first routed net moved
# in the base DEF.
for step in connect route; do
  if ! run "$work/good" good flow/metal_fix.tcl $step "$list"; then
    tail -n 5 "$work/good/logs/good.$step.log"
    echo "metal fix test: the trial's list failed at $step"
    exit 1
  fi
done
for name in resized held; do
  mkdir -p "$work/$name"
  cp "$work/good/$base.odb" "$work/good/$base.def" "$work/$name/"
  for suffix in _base.txt _touched.txt _connected.def _routed.def; do
    cp "$work/good/good$suffix" "$work/$name/$name$suffix"
  done
done
sed -i -E '0,/_ASAP7_75t_R /s//_ASAP7_75t_L /' "$work/resized/resized_base.txt"
awk '/^NETS / {nets = 1} nets && !moved && /^ +NEW M[2-7] \( [0-9]+ / {sub(/\( [0-9]+/, "( 1"); moved = 1} {print}' \
  "$work/good/$base.def" > "$work/held/$base.def"

expect "$work/resized" resized flow/metal_fix.tcl finish "" "cells changed by the metal fix"
expect "$work/held" held flow/metal_fix.tcl finish "" "held nets changed their wiring"

exit $failed
