#!/usr/bin/env bash
# Run groups of make steps and count them
# Groups are separated by '--' and run side by side, each its steps in order. Every line of a group's
# output starts with the group's name, given as NAME: before its steps (else "steps", "group1" and so on).
set -uo pipefail

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

run_group() {
    local name=$1
    shift
    local passed=0 failed=0 failures="" start step
    for step in "$@"; do
        echo "steps: running $step"
        start=$SECONDS
        if make --no-print-directory "$step"; then
            passed=$((passed + 1))
            echo "steps: $step passed in $((SECONDS - start)) s"
        else
            failed=$((failed + 1))
            failures="$failures $step"
            echo "steps: $step FAILED in $((SECONDS - start)) s"
        fi
    done
    echo "$passed $failed$failures" > "$work/$name.count"
}

# Split the arguments into groups
groups=()
current=""
name=""
for argument in "$@" --; do
    if [ "$argument" = "--" ]; then
        if [ -n "$current" ]; then
            groups+=("$name|$current")
        fi
        current=""
        name=""
    elif [ -z "$current" ] && [ -z "$name" ] && [ "${argument%:}" != "$argument" ]; then
        name=${argument%:}
    else
        if [ -z "$name" ]; then
            name="group${#groups[@]}"
            [ "${#groups[@]}" -eq 0 ] && name="steps"
        fi
        current="$current $argument"
    fi
done

# Run them side by side
start=$SECONDS
pids=()
for group in "${groups[@]}"; do
    name=${group%%|*}
    steps=${group#*|}
    # shellcheck disable=SC2086
    ( run_group "$name" $steps 2>&1 | sed -u "s/^/[$name] /" ) &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

# Count every group's steps; a group that left no count failed as a whole
passed=0
failed=0
failures=""
for group in "${groups[@]}"; do
    name=${group%%|*}
    if [ ! -s "$work/$name.count" ]; then
        failed=$((failed + 1))
        failures="$failures $name"
        continue
    fi
    read -r group_passed group_failed group_failures < "$work/$name.count"
    passed=$((passed + group_passed))
    failed=$((failed + group_failed))
    [ -n "${group_failures:-}" ] && failures="$failures ${group_failures}"
done

echo "steps: ${#groups[@]} groups in $((SECONDS - start)) s"
[ -n "$failures" ] && echo "steps: failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
