# Simulation with Poppy

# The own gate-level checks run the simulator through this variable.
SIMULATE ?= $(abspath tools/simulate.sh)

# The power-sequencing run takes the simulator on one thread, whose runs repeat exactly.
SIMULATE_STEADY ?= $(abspath tools/simulate_steady.sh)
