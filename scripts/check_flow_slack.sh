#!/usr/bin/env bash
# ============================================================================
# check_flow_slack.sh
# Flow slack against the open-item list
# ============================================================================
# Usage: check_flow_slack.sh REPORT PENDING
set -uo pipefail

report=$1
pending=$2

if [ ! -s "$report" ]; then
  echo "FAIL no flow report $report"
  exit 1
fi

# Worst slack of the last stage, as the flow's report prints it
slack=$(awk '/report_worst_slack/ { getline; getline; print $4; exit }' "$report")
if ! [[ "$slack" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
  echo "FAIL no worst slack read from $report"
  exit 1
fi
echo "worst setup slack $slack ns in $report"

if awk -v slack="$slack" 'BEGIN { exit !(slack >= 0) }'; then
  echo "PASS slack met"
  exit 0
fi

# Negative slack passes only while the sign-off list holds it open
if [ -f "$pending" ] && grep -Eq '^rlm:slack(:setup[^ ]*)?[[:space:]]' "$pending"; then
  echo "PASS negative slack listed in $pending:"
  grep -E '^rlm:slack' "$pending"
  exit 0
fi
echo "FAIL negative slack $slack ns is not listed in $pending"
exit 1
