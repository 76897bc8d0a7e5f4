#!/bin/bash
# The spare check must pass on the final layout with its list of used spares
# (USED_SPARES) and fail, rule by rule, on the same layout broken by
# tests/cases/spare_bad.tcl and checked at half the cells per cluster, as if
# the settings had changed since the build. It must also fail on the stage
# before the spares are placed, and once the unused spares of
# tests/cases/used_spares_bad.txt join the list. The rewired layout
# (REWIRED_DEF) must pass with its list and fail with the list that leaves
# out its flop. SPARE_LAYOUT is the layout tool's command line, to which the
# script is appended.
set -u
good=${1:-$RESULTS_DIR/$FINAL_STAGE.def}
list=${USED_SPARES:-}
rewired=${REWIRED_DEF:-$RESULTS_DIR/spare_rewired.def}
bad=$RESULTS_DIR/spare_bad.def
bare=$RESULTS_DIR/6_scan_stitch.def
logs=$RESULTS_DIR/logs
mkdir -p "$logs"
rm -f "$bad"

bad_list=$RESULTS_DIR/used_spares_bad.txt
if [ -z "$list" ] || ! cat "$list" tests/cases/used_spares_bad.txt > "$bad_list"; then
  echo "spare check: no readable list of used spares in USED_SPARES ('$list')"
  exit 1
fi

# RUNS
# The broken copy exits 2 when it could not be made, else with the check's status.
CHECK_DEF=$good USED_SPARES=$list $SPARE_LAYOUT checks/spare_check.tcl > "$logs/spare_check.log" 2>&1 &
good_run=$!
(
  GOOD_DEF=$good BAD_DEF=$bad $SPARE_LAYOUT tests/cases/spare_bad.tcl > "$logs/spare_bad.log" 2>&1 && [ -s "$bad" ] || exit 2
  SPARE_CLUSTER_CELLS=$((SPARE_CLUSTER_CELLS / 2)) CHECK_DEF=$bad USED_SPARES=$list $SPARE_LAYOUT checks/spare_check.tcl \
    > "$logs/spare_check_bad.log" 2>&1
) &
bad_run=$!
CHECK_DEF=$bare USED_SPARES=$list $SPARE_LAYOUT checks/spare_check.tcl > "$logs/spare_check_bare.log" 2>&1 &
bare_run=$!
wait $good_run
good_status=$?
wait $bad_run
bad_status=$?
wait $bare_run
bare_status=$?

# GOOD LAYOUT
sed -n '/^fence /,/^spare_check: ok   used/p' "$logs/spare_check.log"
if [ $good_status -ne 0 ] || ! grep -q '^spare_check: passed' "$logs/spare_check.log"; then
  grep -E 'FAIL|Error' "$logs/spare_check.log"
  echo "spare check: fails on $good with $list"
  exit 1
fi

# BAD CASE
if [ $bad_status -eq 2 ]; then
  tail -n 20 "$logs/spare_bad.log"
  echo "spare check: the bad case could not be made"
  exit 1
fi
if [ $bad_status -eq 0 ]; then
  echo "spare check: passes the bad case"
  exit 1
fi

missing=0
while read -r expected; do
  if ! grep -q -- "$expected" "$logs/spare_check_bad.log"; then
    echo "spare check: the bad case does not show '$expected'"
    missing=1
  fi
done <<'LIST'
FAIL inside: spare_lane1_[0-9]*_[a-z0-9]* of lane1 stands in lane0
FAIL count: lane1 has 0 flop, 0 nand2, .* where the plan has [0-9]* of each
FAIL count: lane0 has [0-9]* flop, .* where the plan has [0-9]* of each
FAIL count: ring has [0-9]* flop, .* where the plan has [0-9]* of each
FAIL count: ring has [0-9]* spare flops on ring_clk, the plan [0-9]*
FAIL spread: west has all [0-9]* clusters in one half of its height
FAIL open: spare_west_2_inv/Y drives spare_west_2_link
FAIL tied: spare_west_2_buf/A is on spare_west_2_link, not on a tie of its cluster
FAIL clock: spare_east_1_flop/CLK leads back to spare_east_1_tielo
FAIL fixed: spare_east_1_nor2 is PLACED
FAIL masters: spare_ring_1_xor2 is a XOR2x1_ASAP7_75t_L, not a XOR2x1_ASAP7_75t_R
FAIL cluster: spare_lane2_0_inv stands [0-9.]* um from its cluster's centre
FAIL plan: lane0 has [0-9]* clusters in the plan, [0-9]* cells at one for every [0-9]* give [0-9]*
LIST

if [ $missing -ne 0 ]; then
  grep FAIL "$logs/spare_check_bad.log"
  exit 1
fi

# LAYOUT WITHOUT SPARES
if [ $bare_status -eq 0 ] || ! grep -q 'FAIL input: .* has no spare cells' "$logs/spare_check_bare.log"; then
  tail -n 5 "$logs/spare_check_bare.log"
  echo "spare check: does not fail on $bare, which has no spares"
  exit 1
fi

# LISTS
# A case must fail and show every line given.
must_fail() {
  local name=$1 status=$2 log=$3 expected missing=0
  shift 3
  if [ "$status" -eq 0 ]; then
    echo "spare check: passes $name"
    return 1
  fi
  for expected in "$@"; do
    if ! grep -q -- "$expected" "$logs/$log"; then
      echo "spare check: $name does not show '$expected'"
      missing=1
    fi
  done
  if [ $missing -ne 0 ]; then
    grep FAIL "$logs/$log"
  fi
  return $missing
}

CHECK_DEF=$good USED_SPARES=$bad_list $SPARE_LAYOUT checks/spare_check.tcl > "$logs/spare_check_list.log" 2>&1
must_fail "the unused spares listed" $? spare_check_list.log \
  'FAIL used: spare_west_0_flop is listed but unused (D on a tie, SE on a tie, output open)' \
  'FAIL used: spare_west_1_nor2 is listed but unused (every input on a tie, output open)' \
  'FAIL used: spare_west_1_tiehi is listed but unused (drives pins of its cluster alone)' \
  'FAIL list: .* line [0-9]*: spare_north_0_buf is no spare cell of the layout' \
  "FAIL list: .* line [0-9]*: 'spare_west_1_xor2' gives no use after the name" \
  'FAIL list: .* line [0-9]*: spare_west_1_nor2 is listed twice' || exit 1

# REWIRED LAYOUT
if ! CHECK_DEF=$rewired USED_SPARES=tests/cases/spare_rewired.txt $SPARE_LAYOUT checks/spare_check.tcl \
    > "$logs/spare_check_rewired.log" 2>&1 || ! grep -q '^spare_check: passed' "$logs/spare_check_rewired.log"; then
  grep -E 'FAIL|Error' "$logs/spare_check_rewired.log"
  echo "spare check: fails on $rewired with tests/cases/spare_rewired.txt"
  exit 1
fi
grep '^spare_check: ok   used' "$logs/spare_check_rewired.log"
CHECK_DEF=$rewired USED_SPARES=tests/cases/spare_rewired_gate.txt $SPARE_LAYOUT checks/spare_check.tcl \
  > "$logs/spare_check_rewired_gate.log" 2>&1
must_fail "the rewired layout without its flop listed" $? spare_check_rewired_gate.log \
  'FAIL open: spare_lane0_3_flop/QN drives rewire_flop_out' \
  'FAIL tied: spare_lane0_3_flop/D is on rewire_gate_out, not on a tie of its cluster' \
  'FAIL tied: spare_lane0_3_flop/SE is on .*, not on a tie of its cluster' || exit 1
echo "spare check: passes the final layout and the rewired one, fails the bad case on every rule, the layout without"
echo "spares, the unused spares listed and the rewired flop unlisted"
