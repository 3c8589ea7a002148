#!/usr/bin/env bash
# Runs an ECO stage's command until it ends other than with code 75, at most ATTEMPTS times.
# Code 75 is the ECO script's own: its detailed route stopped on a pin without an access point
# and the nets of such pins were added to the list in ECO_ACCESS, which the next attempt reads.
# The list starts empty, so every build of the stage makes the same attempts.
# Usage: eco_attempts.sh ATTEMPTS COMMAND...
set -uo pipefail
attempts=$1
shift
: "${ECO_ACCESS:?eco_attempts.sh: ECO_ACCESS is not set}"
rm -f "$ECO_ACCESS"
for attempt in $(seq 1 "$attempts"); do
    "$@"
    status=$?
    [ "$status" -eq 75 ] || exit "$status"
    echo "eco_attempts.sh: attempt $attempt stopped on pins without access: $(tr '\n' ' ' < "$ECO_ACCESS")"
done
echo "eco_attempts.sh: pins without access after $attempts attempts" >&2
exit 1
