#!/usr/bin/env bash
# CI step runner

set -uo pipefail

if [[ $# -lt 3 || $2 != -- ]]; then
  echo "usage: ci_step.sh NAME -- COMMAND..." >&2
  exit 2
fi
name=$1
shift 2
logs=${CI_LOGS:-build/ci/logs}
mkdir -p "$logs"
log=$logs/$name.log

# Run the command with its output in the step's log
start=$(date +%s)
echo "ci: $name started"
"$@" >"$log" 2>&1
status=$?
seconds=$(($(date +%s) - start))

# Show the end of the log of a failed step
if ((status)); then
  echo "ci: $name FAILED after $seconds s (exit $status), last lines of $log:"
  tail -n 40 "$log" | sed 's/^/    /'
  exit 1
fi
echo "ci: $name passed in $seconds s"
