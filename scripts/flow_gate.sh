#!/usr/bin/env bash
# Flow gate of one level: the final report's setup and hold slack and the last
# detailed route's violation count, against the project's own rows of
# signoff/pending (flow_setup_LEVEL, flow_hold_LEVEL, flow_drc_LEVEL)
set -u
level=$1
build=${BUILD:-build}/$level
report=$build/reports/final.rpt
pending=signoff/pending

listed() {
  [ -f "$pending" ] && grep -Eq "^$1([[:space:]]|$)" "$pending"
}

if [ ! -f "$report" ]; then
  echo "FLOW GATE FAIL $level: no final report $report"
  exit 1
fi

setup=$(awk '/^worst slack max/ {print $4; exit}' "$report")
hold=$(awk '/^worst slack min/ {print $4; exit}' "$report")
if [ -z "$setup" ] || [ -z "$hold" ]; then
  echo "FLOW GATE FAIL $level: slack not found in $report"
  exit 1
fi

drc_report=$(ls -t "$build"/reports/1[24]_*.drc.rpt "$build"/reports/2_spares.drc.rpt 2>/dev/null | head -1)
if [ -z "$drc_report" ]; then
  echo "FLOW GATE FAIL $level: no detailed route violation report"
  exit 1
fi
drc=$(grep -c "^violation type" "$drc_report")
if [ "$drc" -eq 0 ] && [ -s "$drc_report" ]; then
  echo "FLOW GATE FAIL $level: $drc_report has lines but no violation was read"
  exit 1
fi

status=0
check() {
  local key=$1 bad=$2 text=$3
  if [ "$bad" = 1 ]; then
    if listed "$key"; then
      echo "flow gate $level: $text (listed in signoff/pending as $key)"
    else
      echo "FLOW GATE FAIL $level: $text"
      status=1
    fi
  else
    echo "flow gate $level: $text"
  fi
}

check "flow_setup_$level" "$(awk -v s="$setup" 'BEGIN {print (s < 0) ? 1 : 0}')" "setup slack $setup ps"
check "flow_hold_$level" "$(awk -v s="$hold" 'BEGIN {print (s < 0) ? 1 : 0}')" "hold slack $hold ps"
check "flow_drc_$level" "$([ "$drc" -gt 0 ] && echo 1 || echo 0)" "$drc router violations in $(basename "$drc_report")"
exit $status
