#!/bin/sh
# Four-state simulation run

top=$1
list=$2
shift 2

# The kit's cell models carry specify blocks that the runs do not use.
exec poppy sim -nospecify --threads 4 --seed 1 --top "$top" -f "$list" "$@"
