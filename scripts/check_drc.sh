#!/usr/bin/env bash
# ============================================================================
# check_drc.sh
# Detailed route result against the open-item list
# ============================================================================
# Usage: check_drc.sh ROUTE_LOG DRC_REPORT PENDING
set -uo pipefail

log=$1
report=$2
pending=$3

if [ ! -s "$log" ] || ! grep -q 'Complete detail routing' "$log"; then
  echo "FAIL detailed routing did not complete in $log"
  exit 1
fi
if [ ! -f "$report" ]; then
  echo "FAIL no router violation report $report"
  exit 1
fi

# The last count that the router printed, and the markers left in its report
count=$(grep -h 'Number of violations' "$log" | tail -n 1 | awk '{ print $NF }' | tr -d '.')
markers=$(grep -c '^violation type' "$report")
if ! [[ "$count" =~ ^[0-9]+$ ]]; then
  echo "FAIL no violation count read from $log"
  exit 1
fi
echo "router violations: $count in the log, $markers in $report"

if [ "$count" -eq 0 ] && [ "$markers" -eq 0 ]; then
  echo "PASS no router violation"
  exit 0
fi
if [ -f "$pending" ] && grep -Eq '^rlm:routing(:[^ ]*)?[[:space:]]' "$pending"; then
  echo "PASS router violations listed in $pending:"
  grep -E '^rlm:routing' "$pending"
  exit 0
fi
echo "FAIL router violations that $pending does not list"
exit 1
