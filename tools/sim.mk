# Simulation with Poppy

# The own gate-level checks run the simulator through this variable.
SIMULATE ?= $(abspath tools/simulate.sh)
