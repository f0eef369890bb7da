#!/bin/sh
# ---------------------------------------------------------------------------
# run_logged.sh: run one flow step with a log and its run time
# ---------------------------------------------------------------------------
# run_logged.sh LOG COMMAND...
set -u

log=$1
shift
mkdir -p "$(dirname "$log")"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
printf 'run time %d s, exit %d\n' "$seconds" "$status" >> "$log"
printf '%s\t%d s\texit %d\n' "$log" "$seconds" "$status" >> "$(dirname "$log")/../../times.tsv"
if [ "$status" -ne 0 ]; then
  tail -n 30 "$log"
fi
exit "$status"
