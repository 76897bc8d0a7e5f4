#!/bin/bash
set -euo pipefail

work=$1
top=$2
seed=$3
shift 3
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=$work/cells
mkdir -p "$cells"

# CELL MODELS
# The kit has behavioural models of its RVT cells only. LVT and SLVT cells
# have the same functions, so their models are copies under the other suffix,
# without the primitives that the RVT files already define. Register outputs
# get 10 ps, so that a register behind a deeper clock net still takes the old
# value of its neighbour in a zero-delay netlist.
for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
  name=$(basename "$file")
  sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' "$file" > "$cells/$name"
  for vt in L SL; do
    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$cells/$name" |
      sed -E "s/(_ASAP7_75t_)R\b/\1$vt/g" > "$cells/${name/RVT/${vt}VT}"
  done
done

# The primitives stand in the RVT buffer file, which is read first
first=$(ls "$cells"/asap7sc7p5t_INVBUF_RVT_*.v)
libraries=(-v "$first")
for file in "$cells"/*.v; do
  if [[ $file != "$first" ]]; then
    libraries+=(-v "$file")
  fi
done

# Four states from power-up, and no timing checks, since the cells have no delays
exec poppy sim "${libraries[@]}" -nospecify --top "$top" --seed "$seed" --threads "${SIM_THREADS:-2}" "$@"
