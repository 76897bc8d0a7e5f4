#!/bin/bash
# The size check must pass on the final layout and fail on a copy that lacks
# a fifth of its cells (tests/cases/size_drop_fifth.awk).
set -u
good=$1
bad=$RESULTS_DIR/size_bad.def

if ! python3 checks/size_check.py "$good"; then
  echo "size check: fails on $good"
  exit 1
fi

if ! awk -f tests/cases/size_drop_fifth.awk "$good" > "$bad"; then
  echo "size check: the bad case could not be made"
  exit 1
fi
if python3 checks/size_check.py "$bad" > "$RESULTS_DIR/logs/size_check_bad.log"; then
  cat "$RESULTS_DIR/logs/size_check_bad.log"
  echo "size check: passes the bad case"
  exit 1
fi
echo "size check: passes the final layout and fails the copy without a fifth of its cells"
