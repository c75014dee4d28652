#!/bin/sh
# run_checks.sh "MAKE" LOGS TARGET...: runs each target, prints one line for
# it with the summary lines of its log, then the counts
make=$1
logs=$2
shift 2
mkdir -p "$logs"
passed=0
failed=0
for target in "$@"; do
  log="$logs/$target.log"
  if $make "$target" > "$log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  summary=$(grep -h -E '^[A-Z][A-Z ]+ (PASS|FAIL)|^(func|shift) [SF]+ (setup|hold)|operand register bits|^utilization|^tiles:|^chains:' "$log" |
    sed 's/  */ /g' | paste -s -d ';' - | sed 's/;/; /g')
  printf '%s %-24s %s\n' "$result" "$target" "${summary:-see $log}"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
