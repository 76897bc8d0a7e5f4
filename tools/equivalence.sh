#!/bin/bash
# Usage: equivalence.sh NETLIST WORK_DIR
set -euo pipefail

netlist=$1
# The checker refuses paths through a link and inputs in its own folder.
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for lib in $SLOW_LIB_FILES; do
  libs+=(--lib "$lib")
done

# REFERENCE
# The RTL without its scan outputs, which layout stitches and functional mode never reads.
gatesyn ref --top "$DESIGN_NAME" "${libs[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/reference.v" $RTL_FILES

# NETLIST
# A copy of the layout's netlist in which scan_out is an inner wire.
python3 - "$netlist" "$work/in/netlist.v" "$DESIGN_NAME" "${EQUIV_RENAMES:-}" <<'EOF'
import re
import sys

source, target, top, renames = sys.argv[1:5]
text = open(source).read()

# Cells renamed to the registers that they hold, such as spare flops that an ECO has used
if renames:
    for line in open(renames):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        old, new = fields
        text, count = re.subn(r"(?<=\s)" + re.escape(old) + r"(?=\s*\()", "\\\\" + new.replace("\\", "") + "$_DFF_P_ ", text)
        if count != 1:
            sys.exit(f"{old} is not one cell of the netlist")
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
if count != 1:
    sys.exit("scan_out is not an output of " + top)
open(target, "w").write(text)
EOF

cp -r "$RESULTS_DIR/1_synth_stages" "$work/in/stages"

# JOB
quoted_libs=$(printf "'%s', " $SLOW_LIB_FILES)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, ring_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $NUM_CORES
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
eqcheck --config job.yaml
