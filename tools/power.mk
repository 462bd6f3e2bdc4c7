# Simulation with Poppy for the power table

# The window's activity comes from a four-state run of the final netlist on two threads.
SIMULATE_ACTIVITY ?= $(abspath tools/simulate_activity.sh)
