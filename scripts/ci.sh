#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Runs the integration steps and counts their results
# ============================================================================
set -uo pipefail

passed=0
failed=0
failed_steps=""
log_folder=${CI_LOG_FOLDER:-build/ci}
mkdir -p "$log_folder"

for step in "$@"; do
  start=$(date +%s)
  echo "=== $step"
  if make --no-print-directory "$step" >"$log_folder/$step.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $step"
    verdict=FAIL
  fi
  tail -n 15 "$log_folder/$step.log"
  echo "=== $step $verdict in $(( $(date +%s) - start )) s"
done

if [ -n "$failed_steps" ]; then
  echo "failed steps:$failed_steps"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
