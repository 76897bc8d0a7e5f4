#!/bin/bash
set -u
good=${1:-$RESULTS_DIR/$FINAL_STAGE.def}
value=${LAYOUT_REVISION:-}
dir=${REVISION_DIR:-$RESULTS_DIR/checks/revision}
mkdir -p "$dir"

# REVISION_LAYOUT is the layout tool's command line, to which the script is appended.
check() {
  REVISION_DEF=$1 LAYOUT_REVISION=$2 $REVISION_LAYOUT checks/revision_check.tcl > "$dir/$3" 2>&1
}

# GOOD LAYOUT
check "$good" "$value" revision_check.log
status=$?
grep -E '^revision_check: |^REVISION CHECK ' "$dir/revision_check.log"
if [ $status -ne 0 ] || ! grep -q "^REVISION CHECK PASS value $value\$" "$dir/revision_check.log"; then
  grep -E '^Error' "$dir/revision_check.log"
  echo "revision check: fails on $good at revision $value"
  exit 1
fi

# BAD CASES
# A case must fail and show every line given. A copy that could not be made counts as a failure
# of the test, not of the check.
failed=0
must_fail() {
  local name=$1 status=$2 log=$3 expected missing=0
  shift 3
  if [ "$status" -eq 0 ]; then
    echo "revision check: passes $name"
    failed=1
    return
  fi
  for expected in "$@"; do
    if ! grep -q -- "$expected" "$dir/$log"; then
      echo "revision check: $name does not show '$expected'"
      missing=1
    fi
  done
  if [ $missing -ne 0 ]; then
    grep -E 'FAIL|Error' "$dir/$log"
    failed=1
    return
  fi
  echo "revision check: fails $name"
  grep -E '^revision_check: FAIL' "$dir/$log" | sed 's/^/  /'
}

broken() {
  local name=$1 bad=$dir/revision_bad_$1.def
  shift
  rm -f "$bad"
  if ! GOOD_DEF=$good BAD_DEF=$bad REVISION_CASE=$name $REVISION_LAYOUT tests/cases/revision_bad.tcl \
      > "$dir/revision_bad_$name.log" 2>&1 || [ ! -s "$bad" ]; then
    tail -n 5 "$dir/revision_bad_$name.log"
    echo "revision check: the case '$name' could not be made"
    failed=1
    return
  fi
  check "$bad" "$value" "revision_check_$name.log"
  local status=$?
  must_fail "the case '$name' ($(grep -E '^(Moved|Left|Tied|Removed|Replaced) ' "$dir/revision_bad_$name.log"))" $status \
    "revision_check_$name.log" "$@"
}

broken moved 'FAIL bit: bit 1[6-9] is on the tie-[a-z]* net, revision [0-9]* wants it on the tie-[a-z]* net' \
  'FAIL value: the layout holds revision [0-9]*, LAYOUT_REVISION is [0-9]*'
broken open 'FAIL bit: bit 1[6-9] has no load pin on either tie net'
broken tied 'FAIL bit: bit 1[6-9] has no load pin on either tie net'
broken removed 'FAIL tie: u_config_unit.u_revision.u_tie_low is not in the layout'
broken replaced 'FAIL tie: u_config_unit.u_revision.u_tie_high is a TIEHIx1_ASAP7_75t_L, not a TIEHIx1_ASAP7_75t_R'
broken foreign 'FAIL net: the tie-high net .* carries spare_ring_0_nand2/A, which reaches no revision register'
broken shared 'FAIL shared: .* on the tie-[a-z]* net reaches value_q\[18\], value_q\[19\]' \
  'FAIL bit: bit 19 has no load pin on either tie net'
broken fence 'FAIL tie: u_config_unit.u_revision.u_tie_high is PLACED, not fixed' \
  'FAIL fence: u_config_unit.u_revision.u_tie_high stands outside the ring fence'

# OTHER LAYOUT'S RANGE
# The good layout read at the first revision of the other layout's span, and both layouts given
# this layout's range
other_value=$(sed -E -n 's/^ *[0-9]+ +([0-9]+)-[0-9]+ *$/\1/p' <<< "${OTHER_REVISION_RANGE:-}")
if [ -z "$other_value" ]; then
  echo "revision check: OTHER_REVISION_RANGE ('${OTHER_REVISION_RANGE:-}') gives no revision"
  failed=1
else
  check "$good" "$other_value" revision_check_other.log
  must_fail "the good layout at revision $other_value of the other layout" $? revision_check_other.log \
    "FAIL range: LAYOUT_REVISION $other_value lies outside REVISION_RANGE '${REVISION_RANGE:-}'"
fi
OTHER_REVISION_RANGE=${REVISION_RANGE:-} check "$good" "$value" revision_check_overlap.log
must_fail "both layouts in the range '${REVISION_RANGE:-}'" $? revision_check_overlap.log \
  "FAIL range: REVISION_RANGE '.*' and OTHER_REVISION_RANGE '.*' share revisions [0-9]* to [0-9]*"

# WRONG VALUE AND NO LAYOUT
wrong=$(( value ^ 1 ))
check "$good" "$wrong" revision_check_value.log
must_fail "the good layout at revision $wrong" $? revision_check_value.log \
  "FAIL value: the layout holds revision $value, LAYOUT_REVISION is $wrong"
check "$dir/missing.def" "$value" revision_check_missing.log
must_fail "a layout that is not there" $? revision_check_missing.log 'FAIL input: .*missing.def cannot be read'

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "revision check: passes $good at revision $value and fails every bad case"
