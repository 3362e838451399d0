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

if ! "$@" >"$log" 2>&1; then
  tail -n 20 "$log"
  echo "FAIL global route stopped"
  exit 1
fi

# Overflow of the full route, ahead of the repairs and their incremental routes
summary=$(grep -h -A12 'Final congestion report' "$log" | grep -E '^Total' | head -n 1)
overflow=$(echo "$summary" | awk '{ print $NF }')
if ! [[ "$overflow" =~ ^[0-9]+$ ]]; then
  tail -n 20 "$log"
  echo "FAIL no congestion report read from $log"
  exit 1
fi
echo "overflow: $summary"
grep -h 'left an overflow' "$log" | tail -n 1

if [ "$overflow" -eq 0 ]; then
  echo "PASS global route without overflow"
  exit 0
fi
if [ -f "$pending" ] && grep -Eq '^global-route-overflow[[:space:]]' "$pending"; then
  echo "PASS overflow listed in $pending:"
  grep -E '^global-route-overflow' "$pending"
  exit 0
fi
echo "FAIL global route overflows by $overflow tracks and $pending does not list it"
exit 1
