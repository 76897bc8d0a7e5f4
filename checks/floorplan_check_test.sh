#!/bin/bash
# The floorplan check must pass on the placed design and fail, rule by rule,
# on the same design broken by tests/cases/floorplan_bad.tcl, and on its
# outline at the earlier 356 rows (tests/cases/floorplan_bad_outline.tcl).
set -u
good=${CHECK_DEF:-$RESULTS_DIR/7_dpl.def}
bad=$RESULTS_DIR/floorplan_bad.def
outline=$RESULTS_DIR/floorplan_bad_outline.def
logs=$RESULTS_DIR/logs
mkdir -p "$logs"

# RUNS
# The three designs are checked side by side, since every run spends a few
# seconds on the unit assignment. A broken copy exits 2 when it could not be
# made, else with the check's status.
check_broken() {
  local script=$1 def=$2 make_log=$3 check_log=$4
  GOOD_DEF=$good BAD_DEF=$def openroad -exit "$script" > "$logs/$make_log" 2>&1 || return 2
  CHECK_DEF=$def openroad -exit checks/floorplan_check.tcl > "$logs/$check_log" 2>&1
}

CHECK_DEF=$good openroad -exit checks/floorplan_check.tcl > "$logs/floorplan_check.log" 2>&1 &
good_run=$!
check_broken tests/cases/floorplan_bad.tcl "$bad" floorplan_bad.log floorplan_check_bad.log &
bad_run=$!
check_broken tests/cases/floorplan_bad_outline.tcl "$outline" floorplan_bad_outline.log floorplan_check_outline.log &
outline_run=$!
wait $good_run
good_status=$?
wait $bad_run
bad_status=$?
wait $outline_run
outline_status=$?

# GOOD DESIGN
if [ $good_status -ne 0 ]; then
  grep FAIL "$logs/floorplan_check.log"
  echo "floorplan check: fails on $good"
  exit 1
fi

# BAD CASE
if [ $bad_status -eq 2 ]; then
  tail -n 20 "$logs/floorplan_bad.log"
  echo "floorplan check: the bad case could not be made"
  exit 1
fi
if [ $bad_status -eq 0 ]; then
  echo "floorplan check: passes the bad case"
  exit 1
fi

missing=0
while read -r expected; do
  if ! grep -q -- "$expected" "$logs/floorplan_check_bad.log"; then
    echo "floorplan check: the bad case does not show '$expected'"
    missing=1
  fi
done <<'LIST'
FAIL outline: die .* is not twice as wide
FAIL utilization: .* lies outside
FAIL pins: fill_valid is on the east edge, not the west
FAIL pins: md_in_data\[0\] is on M4, not M6
FAIL layers: pin rq_data\[0\] is on M8, above M7
FAIL pins: core_clk lies over .*u_row_store
FAIL macros: bank .*lane\[0\].* is placed R0, not MX
FAIL macros: row store .*lane\[1\].* is not flush with the south core edge
FAIL macros: row store .*lane\[3\].* has its pins facing west, not east
FAIL keep-outs: no soft blockage in front of the pins of .*lane\[2\].*u_row_store
FAIL lanes: lane1 has 0.0% of its .* cells in its column
FAIL ring: 0\.[0-9]% of the .* ring cells in the east strip
FAIL ring: ring pins span x .* beyond the east strip
FAIL chains: chain 0 of core_clk holds .* of 'ring_clk'
FAIL chains: chain [2-6] ends on the synchronizer stage
FAIL chains: .* is in no chain
LIST

if [ $missing -ne 0 ]; then
  exit 1
fi

# OUTLINE CASE
if [ $outline_status -eq 2 ]; then
  tail -n 20 "$logs/floorplan_bad_outline.log"
  echo "floorplan check: the 356-row outline could not be made"
  exit 1
fi
if [ $outline_status -eq 0 ]; then
  echo "floorplan check: passes the 356-row outline"
  exit 1
fi
if ! grep -q 'FAIL outline: core of 356 rows starts at .*, 54% gives 353 rows' "$logs/floorplan_check_outline.log"; then
  grep FAIL "$logs/floorplan_check_outline.log"
  echo "floorplan check: the 356-row outline does not fail on its rows"
  exit 1
fi
echo "floorplan check: passes the placed design and fails the bad case on every rule and the 356-row outline"
