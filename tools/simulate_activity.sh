#!/bin/sh
# Four-state simulation run that writes the activity of an interval

top=$1
list=$2
saif=$3
from_ps=$4
to_ps=$5
shift 5
status="$saif.status"

# Count from FROM and end the run at TO
# The time limit ends the run with exit 1 at its last event before TO, so that end alone is taken as a success.
poppy sim -nospecify --threads 2 --seed 1 --top "$top" -f "$list" --activity "$saif" --activity-from "$from_ps" \
	-timeout "$to_ps" --status "$status" --status-ended "$@"
code=$?
if [ "$code" -eq 1 ] && grep -q "^timeout [0-9]" "$status"; then
	exit 0
fi
echo "simulate_activity: the run ended with $code before $to_ps ps" >&2
exit 1
