#!/usr/bin/env bash
# ============================================================================
# check_flow_slack.sh
# Flow setup and hold slack against the open-item list
# ============================================================================
# Usage: check_flow_slack.sh METRICS STAGE REPORT PENDING KEY
# STAGE is the prefix of the stage's metric names (detailedplace, finish).
# KEY-setup and KEY-hold are the rows of PENDING that hold the stage open.
set -uo pipefail

metrics=$1
stage=$2
report=$3
pending=$4
key_prefix=$5

for file in "$metrics" "$report"; do
  if [ ! -s "$file" ]; then
    echo "FAIL no flow output $file"
    exit 1
  fi
done
if [ ! -f "$pending" ]; then
  echo "FAIL no open-item list $pending"
  exit 1
fi

# Worst slack of the design over every corner and path group, from the
# stage's metrics. The report rounds to 0.01 ns, which would fail -0.2984 ns
# against a listed -0.298 ns, so it only has to agree with the metrics.
setup=$(jq -r --arg key "${stage}__timing__setup__ws" '.[$key] // empty' "$metrics" 2>/dev/null)
hold=$(jq -r --arg key "${stage}__timing__hold__ws" '.[$key] // empty' "$metrics" 2>/dev/null)

# Setup from report_worst_slack, hold as the worst of the min paths
report_setup=$(awk '
  / report_worst_slack$/ { section = 1; next }
  section && /^=+$/ { exit }
  section && /^worst slack / && $3 != "min" { print $NF; exit }' "$report")
report_hold=$(awk '
  / report_checks -path_delay min$/ { section = 1; next }
  section && /^=+$/ { section = 0 }
  section && /slack \((MET|VIOLATED)\)$/ && (worst == "" || $1 + 0 < worst + 0) { worst = $1 }
  END { print worst }' "$report")

# Judge one check against its rows in the open-item list
judge() {
  local check=$1 figure=$2 printed=$3
  local number='^-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?$'

  # The metric is written as 1e+39 where no path was timed
  if ! [[ "$figure" =~ $number ]] \
    || awk -v x="$figure" 'BEGIN { exit !(x >= 1e30 || x <= -1e30) }'; then
    echo "FAIL no $check worst slack read from $metrics"
    return 1
  fi
  if ! [[ "$printed" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
    echo "FAIL no $check worst slack read from $report"
    return 1
  fi
  local decimals=${printed#*.}
  [ "$decimals" = "$printed" ] && decimals=""
  if ! awk -v x="$figure" -v y="$printed" -v digits=${#decimals} \
    'BEGIN { d = x - y; exit !(d * d <= (0.5 * 10 ^ (-digits) + 1e-6) ^ 2) }'; then
    echo "FAIL $check worst slack $figure ns in $metrics, $printed ns in $report"
    return 1
  fi
  echo "$check worst slack $figure ns ($printed ns in $report)"

  # Every row of the check must state its figure in ns, and the lowest counts
  local key listed unit rest allowed="" allowed_key=""
  while read -r key listed unit rest; do
    if ! [[ "$listed" =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || [ "$unit" != ns ]; then
      echo "FAIL no figure in ns read from row $key of $pending"
      return 1
    fi
    if [ -z "$allowed" ] || awk -v x="$listed" -v y="$allowed" 'BEGIN { exit !(x < y) }'; then
      allowed=$listed
      allowed_key=$key
    fi
  done < <(grep -E "^$key_prefix-$check[[:space:]]" "$pending")

  if awk -v x="$figure" 'BEGIN { exit !(x >= 0) }'; then
    echo "PASS $check slack met"
    return 0
  fi
  if [ -z "$allowed" ]; then
    echo "FAIL $check slack $figure ns is negative and $pending lists no $key_prefix-$check row"
    return 1
  fi
  if awk -v x="$figure" -v y="$allowed" 'BEGIN { exit !(x < y) }'; then
    echo "FAIL $check slack $figure ns is worse than the $allowed ns listed under $allowed_key"
    return 1
  fi
  echo "PASS $check slack $figure ns is no worse than the $allowed ns listed under $allowed_key"
}

status=0
judge setup "$setup" "$report_setup" || status=1
judge hold "$hold" "$report_hold" || status=1
exit $status
