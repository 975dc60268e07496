#!/usr/bin/env bash
# CI's steps, with lanes side by side.
#
#   flow/scripts/ci_steps.sh LOG_DIR LANE...
#
# A lane is one make target, or several joined by '+' that share a build folder and run in that order. Lanes share
# no build folder, generated source or sign-off output, and up to CI_SLOTS of them run at once, in the order given.
# Every step is a make of its own with THREADS layout threads and SIGNOFF_JOBS sign-off jobs. It writes its output
# to LOG_DIR/STEP.log and its exit status and time to LOG_DIR/STEP.status. Every step runs, whatever the others
# give. At the end the script prints the log of each step that failed, then each step's name, status and time. It
# exits 0 only if every step left a status file that reads exit 0: a step that never started, or whose lane was
# killed before it wrote its status, fails.
#
# CI_SLOTS, when unset, is the number of steps that fit the machine: its cores divided by the larger of THREADS
# and SIGNOFF_JOBS, and its available memory divided by CI_STEP_GIB, at least one.
set -uo pipefail

if [ "$#" -lt 2 ]; then
    echo "ci_steps: usage: ci_steps.sh LOG_DIR LANE..." >&2
    exit 2
fi
logs=$1
shift
for name in THREADS SIGNOFF_JOBS CI_STEP_GIB; do
    if ! [[ "${!name:-}" =~ ^[1-9][0-9]*$ ]]; then
        echo "ci_steps: $name must be a positive whole number, not '${!name:-}'" >&2
        exit 2
    fi
done

# STEPS
# Each step is named once, so that its log and status are its own.
steps=()
for lane in "$@"; do
    IFS=+ read -ra parts <<< "$lane"
    if [ "${#parts[@]}" -eq 0 ]; then
        echo "ci_steps: an empty lane" >&2
        exit 2
    fi
    for step in "${parts[@]}"; do
        if ! [[ "$step" =~ ^[A-Za-z0-9][A-Za-z0-9_.-]*$ ]]; then
            echo "ci_steps: '$step' is not a make target's name" >&2
            exit 2
        fi
        for seen in "${steps[@]}"; do
            if [ "$seen" = "$step" ]; then
                echo "ci_steps: $step is named twice" >&2
                exit 2
            fi
        done
        steps+=("$step")
    done
done

# SLOTS
per_step=$(( THREADS > SIGNOFF_JOBS ? THREADS : SIGNOFF_JOBS ))
cores=$(nproc)
memory_kib=$(sed -n 's/^MemAvailable: *\([0-9]*\) kB$/\1/p' /proc/meminfo)
if ! [[ "$cores" =~ ^[0-9]+$ && "$memory_kib" =~ ^[0-9]+$ ]]; then
    echo "ci_steps: cannot read the cores ('$cores') or the available memory ('$memory_kib')" >&2
    exit 2
fi
if [ -z "${CI_SLOTS:-}" ]; then
    by_cores=$(( cores / per_step ))
    by_memory=$(( memory_kib / (CI_STEP_GIB * 1048576) ))
    CI_SLOTS=$(( by_cores < by_memory ? by_cores : by_memory ))
    [ "$CI_SLOTS" -ge 1 ] || CI_SLOTS=1
elif ! [[ "$CI_SLOTS" =~ ^[1-9][0-9]*$ ]]; then
    echo "ci_steps: CI_SLOTS must be a positive whole number, not '$CI_SLOTS'" >&2
    exit 2
fi
echo "ci: ${#steps[@]} steps in $# lanes, $CI_SLOTS at once, $THREADS layout threads and $SIGNOFF_JOBS sign-off" \
    "jobs a step, on $cores cores with $(( memory_kib / 1048576 )) GiB available"

rm -rf "$logs"
mkdir -p "$logs" || exit 2

# RUN
# Each step is a make of its own, clear of any make that called this script.
run_step() {
    local step=$1 begin status
    begin=$(date +%s)
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES \
        make --no-print-directory "$step" THREADS="$THREADS" SIGNOFF_JOBS="$SIGNOFF_JOBS" > "$logs/$step.log" 2>&1
    status=$?
    echo "$status $(( $(date +%s) - begin ))" > "$logs/$step.status"
    if [ "$status" -eq 0 ]; then
        echo "ci: $step passed in $(( $(date +%s) - begin )) s"
    else
        echo "ci: $step FAILED (exit $status) after $(( $(date +%s) - begin )) s"
    fi
}

run_lane() {
    local parts step
    IFS=+ read -ra parts <<< "$1"
    for step in "${parts[@]}"; do
        run_step "$step"
    done
}

start=$(date +%s)
for lane in "$@"; do
    while [ "$(jobs -pr | wc -l)" -ge "$CI_SLOTS" ]; do
        wait -n
    done
    echo "ci: starting $lane"
    run_lane "$lane" &
done
wait

# RESULTS
passed=0
failed=()
table=()
for step in "${steps[@]}"; do
    status=
    seconds=
    if [ -f "$logs/$step.status" ]; then
        read -r status seconds < "$logs/$step.status"
    fi
    if ! [[ "$status" =~ ^[0-9]+$ && "$seconds" =~ ^[0-9]+$ ]]; then
        table+=("$(printf '%-22s %-24s %s' "$step" "LOST (no exit status)" "-")")
        failed+=("$step")
    elif [ "$status" -eq 0 ]; then
        table+=("$(printf '%-22s %-24s %s s' "$step" "passed" "$seconds")")
        passed=$(( passed + 1 ))
    else
        table+=("$(printf '%-22s %-24s %s s' "$step" "FAILED (exit $status)" "$seconds")")
        failed+=("$step")
    fi
done

for step in "${failed[@]}"; do
    echo "ci: log of $step ($logs/$step.log)"
    if [ -f "$logs/$step.log" ]; then
        cat "$logs/$step.log"
    else
        echo "ci: $step has no log"
    fi
    echo "ci: end of the log of $step"
done

echo "ci: step                   status                   time"
printf 'ci: %s\n' "${table[@]}"
echo "ci: $(( $(date +%s) - start )) s, $CI_SLOTS steps at once"
echo "$passed passed, ${#failed[@]} failed"
[ "${#failed[@]}" -eq 0 ] && [ "$passed" -eq "${#steps[@]}" ]
