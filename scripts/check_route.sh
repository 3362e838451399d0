#!/usr/bin/env bash
# ============================================================================
# check_route.sh
# Global route of the layout against the open-item list
# ============================================================================
# Usage: check_route.sh LOG PENDING COMMAND...
set -uo pipefail

log=$1
pending=$2
shift 2

if "$@" >"$log" 2>&1; then
  echo "PASS global route without overflow"
  exit 0
fi

# Only a route stopped by overflow passes, and only while it is listed
summary=$(grep -h -A12 'Final congestion report' "$log" | grep -E '^Total' | tail -n 1)
if ! grep -q 'GRT-0116' "$log" || [ -z "$summary" ]; then
  tail -n 20 "$log"
  echo "FAIL global route stopped for a reason other than overflow"
  exit 1
fi
echo "overflow: $summary"
if [ -f "$pending" ] && grep -Eq '^global-route-overflow[[:space:]]' "$pending"; then
  echo "PASS overflow listed in $pending:"
  grep -E '^global-route-overflow' "$pending"
  exit 0
fi
echo "FAIL global route overflows and $pending does not list it"
exit 1
