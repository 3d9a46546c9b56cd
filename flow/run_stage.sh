#!/bin/sh
# One flow stage with its log and elapsed time

log=$1
shift
mkdir -p "$(dirname "$log")"
stage=$(basename "$log" .log)
echo "$stage: started, log $log"
start=$(date +%s)

# Keep the tool's output in the log, and show its end on a failure
if STAGE_LOG="$log" "$@" > "$log" 2>&1; then
  echo "$stage: done in $(( $(date +%s) - start )) s"
else
  tail -n 30 "$log"
  echo "$stage: FAILED after $(( $(date +%s) - start )) s, log $log"
  exit 1
fi
