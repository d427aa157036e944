#!/usr/bin/env bash
# Runs one stage of the quadrant flow when the content of its inputs has changed.
# stage.sh NAME OUTPUT INPUT... -- COMMAND...
set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
    inputs+=("$1")
    shift
done
[[ $# -gt 1 ]] || { echo "$name: no command after --" >&2; exit 2; }
shift

for input in "${inputs[@]}"; do
    [[ -f $input ]] || { echo "$name: missing input $input" >&2; exit 1; }
done

# A stage's key is the content of its inputs and its own command line, never a file date.
key=$( { printf '%s\n' "$*"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)
stamp=$output.key
if [[ -f $output && -f $stamp && $(cat "$stamp") == "$key" ]]; then
    echo "$name: unchanged"
    exit 0
fi

logs=${STAGE_LOGS:-build/l3_quadrant/logs}
mkdir -p "$(dirname "$output")" "$logs"
rm -f "$stamp"
log=$logs/$name.log
echo "$name: running, log in $log"
start=$SECONDS
if ! "$@" > "$log" 2>&1; then
    tail -n 30 "$log" >&2
    echo "$name: failed after $((SECONDS - start)) s" >&2
    exit 1
fi
[[ -f $output ]] || { echo "$name: finished without writing $output" >&2; exit 1; }
echo "$key" > "$stamp"
echo "$name: done in $((SECONDS - start)) s"
