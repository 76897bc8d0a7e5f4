#!/bin/bash
# The floorplan check must pass on a stage's design (CHECK_DEF, the placed one
# by default) with that stage's list of used spares (USED_SPARES), and fail
# once the unused spares of tests/cases/used_spares_bad.txt join the list. On
# the placed design it must also fail, rule by rule, on the copy broken by
# tests/cases/floorplan_bad.tcl, and on its outline rebuilt at the other
# layout's row count (OTHER_CORE_ROWS) by tests/cases/floorplan_bad_outline.tcl.
# The broken copies judge the floorplan, which is fixed at placement. Where
# REWIRED_DEF names the rewired final layout, it is checked in their place: it
# must pass with its list and fail with the list that leaves out its flop.
set -u
good=${CHECK_DEF:-$RESULTS_DIR/7_dpl.def}
list=${USED_SPARES:-}
rewired=${REWIRED_DEF:-}
stage=$(basename "$good" .def)
logs=$RESULTS_DIR/logs
mkdir -p "$logs"

if [ -z "${CORE_ROWS:-}" ] || [ -z "${OTHER_CORE_ROWS:-}" ]; then
  echo "floorplan check: CORE_ROWS ('${CORE_ROWS:-}') and OTHER_CORE_ROWS ('${OTHER_CORE_ROWS:-}') must both be set"
  exit 1
fi

bad_list=$RESULTS_DIR/used_spares_bad_$stage.txt
if [ -z "$list" ] || ! cat "$list" tests/cases/used_spares_bad.txt > "$bad_list"; then
  echo "floorplan check: no readable list of used spares in USED_SPARES ('$list')"
  exit 1
fi

# RUNS
# Four designs are checked side by side, since every run spends a few seconds
# on the unit assignment. A broken copy exits 2 when it could not be made,
# else with the check's status.
check() {
  CHECK_DEF=$1 USED_SPARES=$2 openroad -exit checks/floorplan_check.tcl > "$logs/$3" 2>&1
}

check_broken() {
  local script=$1 def=$2 make_log=$3 check_log=$4
  GOOD_DEF=$good BAD_DEF=$def openroad -exit "$script" > "$logs/$make_log" 2>&1 || return 2
  check "$def" "$list" "$check_log"
}

check "$good" "$list" "floorplan_check_$stage.log" &
good_run=$!
check "$good" "$bad_list" "floorplan_check_${stage}_list.log" &
list_run=$!
if [ -n "$rewired" ]; then
  check "$rewired" tests/cases/spare_rewired.txt floorplan_check_rewired.log &
  first_run=$!
  check "$rewired" tests/cases/spare_rewired_gate.txt floorplan_check_rewired_gate.log &
  second_run=$!
else
  check_broken tests/cases/floorplan_bad.tcl "$RESULTS_DIR/floorplan_bad.def" floorplan_bad.log floorplan_check_bad.log &
  first_run=$!
  check_broken tests/cases/floorplan_bad_outline.tcl "$RESULTS_DIR/floorplan_bad_outline.def" floorplan_bad_outline.log \
    floorplan_check_outline.log &
  second_run=$!
fi
wait $good_run
good_status=$?
wait $list_run
list_status=$?
wait $first_run
first_status=$?
wait $second_run
second_status=$?

# A case that must fail, with every line that it must show
must_fail() {
  local name=$1 status=$2 log=$3 expected missing=0
  shift 3
  if [ "$status" -eq 2 ]; then
    echo "floorplan check: $name could not be made"
    return 1
  fi
  if [ "$status" -eq 0 ]; then
    echo "floorplan check: passes $name"
    return 1
  fi
  for expected in "$@"; do
    if ! grep -q -- "$expected" "$logs/$log"; then
      echo "floorplan check: $name does not show '$expected'"
      missing=1
    fi
  done
  if [ $missing -ne 0 ]; then
    grep FAIL "$logs/$log"
  fi
  return $missing
}

# GOOD DESIGN
if [ $good_status -ne 0 ]; then
  grep -E 'FAIL|Error' "$logs/floorplan_check_$stage.log"
  echo "floorplan check: fails on $good with $list"
  exit 1
fi

# BAD LIST
must_fail "$stage with the unused spares listed" $list_status "floorplan_check_${stage}_list.log" \
  'FAIL chains: spare spare_west_0_flop is listed but in no chain' \
  'FAIL list: .* line [0-9]*: spare_north_0_buf is no spare cell of the layout' \
  "FAIL list: .* line [0-9]*: 'spare_west_1_xor2' gives no use after the name" \
  'FAIL list: .* line [0-9]*: spare_west_1_nor2 is listed twice' || exit 1

# REWIRED LAYOUT
if [ -n "$rewired" ]; then
  if [ $first_status -ne 0 ]; then
    grep -E 'FAIL|Error' "$logs/floorplan_check_rewired.log"
    echo "floorplan check: fails on $rewired with tests/cases/spare_rewired.txt"
    exit 1
  fi
  grep 'ok   chains: spare ' "$logs/floorplan_check_rewired.log"
  must_fail "the rewired layout without its flop listed" $second_status floorplan_check_rewired_gate.log \
    'FAIL chains: spare spare_lane0_3_flop is in chain [0-9]* but not listed' || exit 1
  echo "floorplan check: passes $stage and the rewired layout, fails the unused spares listed and the rewired flop unlisted"
  exit 0
fi

# BAD CASE
must_fail "the bad case" $first_status floorplan_check_bad.log \
  'FAIL outline: die .* is not twice as wide' \
  'FAIL utilization: .* lies outside' \
  'FAIL layers: [0-9]* signal wire segments and vias lie above M7' \
  'FAIL pins: fill_valid is on the east edge, not the west' \
  'FAIL pins: md_in_data\[0\] is on M4, not M6' \
  'FAIL layers: pin rq_data\[0\] is on M8, above M7' \
  'FAIL pins: core_clk lies over .*u_row_store' \
  'FAIL macros: bank .*lane\[0\].* is placed R0, not MX' \
  'FAIL macros: row store .*lane\[1\].* is not flush with the south core edge' \
  'FAIL macros: row store .*lane\[3\].* has its pins facing west, not east' \
  'FAIL keep-outs: no soft blockage in front of the pins of .*lane\[2\].*u_row_store' \
  'FAIL lanes: lane1 has 0.0% of its .* cells in its column' \
  'FAIL ring: 0\.[0-9]% of the .* ring cells in the east strip' \
  'FAIL ring: ring_in_valid at x .* um lies off the ring fence' \
  'FAIL ring: ring_out_valid is on M3, not M5' \
  'FAIL taps: ROW_[0-9_]* (x .* um, lane2 channel) has no tap flush at its east end' \
  'FAIL taps: ROW_[0-9_]* (x [0-9.]* to [0-9.]* um) has sites [0-9.]* um from a tap, beyond [0-9.]* um' \
  "FAIL chains: chain 0 of core_clk holds .* of 'ring_clk'" \
  'FAIL chains: chain [2-6] ends on the synchronizer stage' \
  'FAIL chains: .* is in no chain' || exit 1

# OUTLINE CASE
must_fail "the $OTHER_CORE_ROWS-row outline" $second_status floorplan_check_outline.log \
  "FAIL outline: core of $OTHER_CORE_ROWS rows, CORE_ROWS is $CORE_ROWS\$" || exit 1
echo "floorplan check: passes $stage and fails the unused spares listed, the bad case on every rule and the $OTHER_CORE_ROWS-row outline"
