# SIMULATION
# Four states, RTL or netlist, with the kit's cell models read at run time.
SIM_TOOL = poppy
SIM_COMMAND = SIM_THREADS=$(SIM_THREADS) bash tools/simulate.sh
SIM_THREADS ?= 2
