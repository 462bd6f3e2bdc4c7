#!/bin/sh
# Four-state simulation run that repeats exactly

top=$1
list=$2
shift 2

# With several threads the simulator keeps the order of events in a time step only as far as it can, so a run whose
# outcome turns on that order (a netlist whose forced nets are released at once) is run on one thread, repeatably.
exec poppy sim -nospecify --threads 1 --repeat --seed 1 --top "$top" -f "$list" "$@"
