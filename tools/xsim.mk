# Simulator commands for the project's own checks: Poppy, in four states

SIMULATOR ?= poppy
SIMULATION_SEED ?= 1
SIMULATION_TIMEOUT_S ?= 1800

# Specify blocks are left out. The kit's cell models give every arc zero delay there, and the copies that the
# checks make put a fixed delay on flop outputs instead.
SIMULATION_OPTIONS := --seed $(SIMULATION_SEED) -nospecify

# Shift simulation, run by scripts/scan_sim.py, which fills in {files}, {top} and {log}
SCAN_SIMULATE = $(SIMULATOR) sim -f {files} --top {top} $(SIMULATION_OPTIONS) > {log} 2>&1

# File list $(1), top $(2), log $(3). The run ends with status 1 on $error or a failed assertion.
FOUR_STATE_RUN = timeout $(SIMULATION_TIMEOUT_S) $(SIMULATOR) sim -f $(1) --top $(2) $(SIMULATION_OPTIONS) > $(3) 2>&1
