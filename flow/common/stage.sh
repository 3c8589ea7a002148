#!/usr/bin/env bash
set -euo pipefail

stamp=$1
output=$2
shift 2
[ "$1" = "--" ] || { echo "stage.sh: expected -- after STAMP OUTPUT" >&2; exit 2; }
shift

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
[ $# -gt 0 ] || { echo "stage.sh: expected -- before COMMAND" >&2; exit 2; }
shift

# KEY
# The key hashes the content of every input and the command line, never a date.
# A missing input stops the stage, so a renamed script can't leave a stale key.
key=$(
    {
        printf '%s\n' "$*"
        for input in "${inputs[@]}"; do
            if [ ! -f "$input" ]; then
                echo "stage.sh: missing input $input" >&2
                exit 3
            fi
            printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
        done
    } | sha256sum | cut -d' ' -f1
)

name=$(basename "$stamp" .stamp)
if [ -f "$stamp" ] && [ -f "$output" ] && [ "$(cat "$stamp")" = "$key" ]; then
    echo "stage $name: inputs unchanged, $output kept"
    exit 0
fi

# RUN
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
start=$(date +%s)
"$@"
[ -f "$output" ] || { echo "stage $name: $output was not written" >&2; exit 4; }
elapsed=$(( $(date +%s) - start ))
echo "$key" > "$stamp"
printf '%s %d s\n' "$name" "$elapsed" >> "$(dirname "$stamp")/runtimes.txt"
echo "stage $name: done in $elapsed s"
