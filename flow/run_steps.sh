#!/usr/bin/env bash
# Runs the steps of make signoff, each one as soon as the steps that it needs have ended, and prints
# each step's verdict and time in the order of the list.
#
#   run_steps.sh DIR STEPS NEEDS
#     DIR    folder for each step's log and result; it is emptied first
#     STEPS  make targets, in order; a step may need only steps listed before it
#     NEEDS  entries STEP:NEED[,NEED...]
#
# A step whose needs have all passed starts at once, beside whatever else is running. A step with a
# need that failed is not run, and fails with that reason. The exit status is 0 only when every step
# passed. MAKE gives the make command (default: make).
set -uo pipefail

[[ $# -eq 3 ]] || { echo "usage: run_steps.sh DIR STEPS NEEDS" >&2; exit 2; }
dir=$1
read -ra steps <<< "$2"
read -ra entries <<< "$3"
make_command=${MAKE:-make}
((${#steps[@]})) || { echo "run_steps: no steps" >&2; exit 2; }

declare -A needs position
for index in "${!steps[@]}"; do
    step=${steps[$index]}
    [[ -z ${position[$step]:-} ]] || { echo "run_steps: step $step listed twice" >&2; exit 2; }
    position[$step]=$index
done
for entry in "${entries[@]}"; do
    step=${entry%%:*}
    [[ $entry == *:* && -n ${position[$step]:-} ]] || { echo "run_steps: $entry names no listed step" >&2; exit 2; }
    IFS=, read -ra list <<< "${entry#*:}"
    for need in "${list[@]}"; do
        [[ -n ${position[$need]:-} ]] || { echo "run_steps: $step needs $need, which is not a step" >&2; exit 2; }
        ((position[$need] < position[$step])) || { echo "run_steps: $step needs $need, which comes after it" >&2; exit 2; }
    done
    needs[$step]=${entry#*:}
done

rm -rf "$dir"
mkdir -p "$dir"
start=$SECONDS

run_step() {
    local step=$1 begin=$SECONDS
    if $make_command --no-print-directory "$step" > "$dir/$step.log" 2>&1; then
        echo "passed $((SECONDS - begin))" > "$dir/$step.result"
    else
        echo "FAILED $((SECONDS - begin))" > "$dir/$step.result"
    fi
}

# Every step is started or refused once; a finished step leaves its result file.
waiting=("${steps[@]}")
while ((${#waiting[@]})); do
    left=()
    for step in "${waiting[@]}"; do
        ready=1
        failed=""
        IFS=, read -ra list <<< "${needs[$step]:-}"
        for need in "${list[@]}"; do
            if [[ ! -e $dir/$need.result ]]; then
                ready=0
                break
            fi
            read -r verdict _ < "$dir/$need.result"
            [[ $verdict == passed ]] || failed+=" $need"
        done
        if ((!ready)); then
            left+=("$step")
        elif [[ -n $failed ]]; then
            echo "not run: it needs$failed, which failed" > "$dir/$step.log"
            echo "FAILED 0" > "$dir/$step.result"
        else
            echo "run_steps: $(date -u +%H:%M:%S) $step starts" >> "$dir/schedule.log"
            run_step "$step" &
        fi
    done
    waiting=("${left[@]}")
    ((${#waiting[@]})) && sleep 5
done
wait

passed=0
failed=0
for step in "${steps[@]}"; do
    verdict=FAILED
    seconds=-
    [[ -e $dir/$step.result ]] && read -r verdict seconds < "$dir/$step.result"
    last=$(grep -v -E '^make(\[[0-9]+\])?: \*\*\* \[.*\] Error [0-9]+$' "$dir/$step.log" | tail -n 1)
    printf 'signoff: %-27s %-6s in %6s s  %s\n' "$step" "$verdict" "$seconds" "$last"
    if [[ $verdict == passed ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "signoff: $((SECONDS - start)) s in all, logs in $dir"
echo "$passed passed, $failed failed"
((failed == 0))
