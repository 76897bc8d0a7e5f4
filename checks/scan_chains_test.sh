#!/bin/bash
# The chain trace must pass on a stage's netlist (SCAN_NETLIST) with that
# stage's list of used spares (USED_SPARES), and writes the chains' lengths
# for the shift (SCAN_PLUSARGS). It must fail once the unused spares of
# tests/cases/used_spares_bad.txt join the list. Where REWIRED_NETLIST names
# the rewired layout's netlist, the trace must pass it with its list, and
# fail it with the list that leaves out its flop and with that flop clocked
# by ring_clk. SCAN_LAYOUT is the layout tool's command line, to which the
# script is appended.
set -u
netlist=$SCAN_NETLIST
list=${USED_SPARES:-}
rewired=${REWIRED_NETLIST:-}
folder=$(dirname "$SCAN_PLUSARGS")
mkdir -p "$folder"

trace() {
  SCAN_NETLIST=$1 USED_SPARES=$2 SCAN_PLUSARGS=$3 $SCAN_LAYOUT checks/scan_chains.tcl > "$folder/$4" 2>&1
}

# A case must fail and show every line given.
must_fail() {
  local name=$1 status=$2 log=$3 expected missing=0
  shift 3
  if [ "$status" -eq 0 ]; then
    echo "chain trace: passes $name"
    return 1
  fi
  for expected in "$@"; do
    if ! grep -q -- "$expected" "$folder/$log"; then
      echo "chain trace: $name does not show '$expected'"
      missing=1
    fi
  done
  if [ $missing -ne 0 ]; then
    grep Error "$folder/$log"
  fi
  return $missing
}

# STAGE
trace "$netlist" "$list" "$SCAN_PLUSARGS" trace.log
status=$?
grep -E '^(Chain|Spare flop|Scan flops|Error)' "$folder/trace.log"
if [ $status -ne 0 ]; then
  echo "chain trace: fails on $netlist with $list"
  exit 1
fi

# BAD LIST
bad_list=$folder/used_spares_bad.txt
if [ -z "$list" ] || ! cat "$list" tests/cases/used_spares_bad.txt > "$bad_list"; then
  echo "chain trace: no readable list of used spares in USED_SPARES ('$list')"
  exit 1
fi
trace "$netlist" "$bad_list" "$folder/chains_bad_list.f" trace_bad_list.log
must_fail "the unused spares listed" $? trace_bad_list.log \
  'Error: spare spare_west_0_flop is listed but on no chain' \
  'Error: list: .* line [0-9]*: spare_north_0_buf is no spare cell of the layout' \
  "Error: list: .* line [0-9]*: 'spare_west_1_xor2' gives no use after the name" \
  'Error: list: .* line [0-9]*: spare_west_1_nor2 is listed twice' || exit 1

if [ -z "$rewired" ]; then
  echo "chain trace: passes $(basename "$netlist"), fails the unused spares listed"
  exit 0
fi

# REWIRED LAYOUT
if ! trace "$rewired" tests/cases/spare_rewired.txt "$folder/chains_rewired.f" trace_rewired.log; then
  grep -E '^(Chain|Error)' "$folder/trace_rewired.log"
  echo "chain trace: fails on $rewired with tests/cases/spare_rewired.txt"
  exit 1
fi
grep -E '^Spare flop' "$folder/trace_rewired.log"

trace "$rewired" tests/cases/spare_rewired_gate.txt "$folder/chains_rewired_gate.f" trace_rewired_gate.log
must_fail "the rewired layout without its flop listed" $? trace_rewired_gate.log \
  'Error: spare spare_lane0_3_flop is on chain [0-9]* but not listed' || exit 1

# The rewired flop's clock pin moves to ring_clk, while its chain stays on core_clk.
ring_clocked=$folder/spare_rewired_ring_clk.v
sed '/ spare_lane0_3_flop (/s/\.CLK([^)]*)/.CLK(ring_clk)/' "$rewired" > "$ring_clocked"
if ! grep -q ' spare_lane0_3_flop (\.CLK(ring_clk)' "$ring_clocked"; then
  echo "chain trace: the rewired flop's clock could not be moved in $ring_clocked"
  exit 1
fi
trace "$ring_clocked" tests/cases/spare_rewired.txt "$folder/chains_ring_clk.f" trace_ring_clk.log
must_fail "the rewired flop on ring_clk" $? trace_ring_clk.log \
  'Error: spare spare_lane0_3_flop of ring_clk is on chain [0-9]*, whose flops are on core_clk' || exit 1
echo "chain trace: passes $(basename "$netlist") and the rewired layout, fails the unused spares listed, the rewired flop"
echo "unlisted and on ring_clk"
