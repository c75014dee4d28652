#!/bin/bash
# Mutants of the REMAINING read path against the bench
# Usage: scripts/remaining_mutants.sh [SOURCES [OUTPUT]], by default the project's root and build/checks/remaining_mutants
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
src=$(realpath "${1:-$root}")
out=$(realpath -m "${2:-$root/build/checks/remaining_mutants}")
work=$out/work
runs_timeout=120
jobs=4

for file in design.json tb/gce_tb.f rtl/top/gce_ctrl_regs.sv; do
  if [ ! -f "$src/$file" ]; then
    echo "REMAINING MUTANTS FAIL: $src/$file is missing"
    exit 1
  fi
done

case "$out" in
  "$root" | "$root/build" | / ) echo "REMAINING MUTANTS FAIL: $out is no output folder"; exit 1 ;;
esac
rm -rf "$out"
mkdir -p "$work/logs"
cp -r "$src/rtl" "$src/tb" "$src/design.json" "$work/"

# Mutant selection in the read mux of a copy, so that one build serves every mutant (+mutant=N, 0 for none)
python3 - "$work/rtl/top/gce_ctrl_regs.sv" <<'EOF' || { echo "REMAINING MUTANTS FAIL: read mux not found"; exit 1; }
import re
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")
item = [n for n, line in enumerate(lines)
        if re.fullmatch(r"\s*REG_REMAINING\s*:\s*access_rdata\s*=\s*\{\s*11'b0\s*,\s*(\w+)\s*\}\s*;", line)]
if len(item) != 1:
    sys.exit("expected one REMAINING item in the read mux")
count = re.search(r"11'b0\s*,\s*(\w+)", lines[item[0]]).group(1)
default = next(n for n in range(item[0] + 1, len(lines)) if re.fullmatch(r"\s*default\s*:\s*;", lines[n]))
start = max(n for n in range(item[0]) if re.fullmatch(r"\s*always_comb begin", lines[n]))

# The item moves into the default branch, which gives the same mux for any address constant
indent = lines[item[0]][:len(lines[item[0]]) - len(lines[item[0]].lstrip())]
lines[default] = (f"{indent}default: if (mutant_hit) access_rdata = "
                  f"{{11'b0 | mutant_upper, (({count} & ~mutant_stuck_low) | mutant_stuck_high) ^ mutant_invert}};")
del lines[item[0]]
selection = """  // Mutant selection
  int mutant = 0;
  logic [15:0] mutant_flip = '0;
  logic [1:0] mutant_condition = '0;
  logic [20:0] mutant_stuck_low = '0;
  logic [20:0] mutant_stuck_high = '0;
  logic [20:0] mutant_invert = '0;
  logic [10:0] mutant_upper = '0;
  logic mutant_hit;

  initial begin
    void'($value$plusargs("mutant=%d", mutant));
    if (mutant >= 1 && mutant <= 16) mutant_flip = 16'(1) << (mutant - 1);
    if (mutant == 17) mutant_condition = 2'b01;
    if (mutant == 18) mutant_condition = 2'b10;
    if (mutant >= 19 && mutant <= 39) mutant_stuck_low = 21'(1) << (mutant - 19);
    if (mutant >= 40 && mutant <= 60) mutant_stuck_high = 21'(1) << (mutant - 40);
    if (mutant >= 61 && mutant <= 81) mutant_invert = 21'(1) << (mutant - 61);
    if (mutant >= 82 && mutant <= 92) mutant_upper = 11'(1) << (mutant - 82);
  end

  assign mutant_hit = mutant_condition == 2'b01 ? 1'b0 : mutant_condition == 2'b10 ? 1'b1 :
                      access_addr == (REG_REMAINING ^ mutant_flip);
"""
lines[start:start] = selection.split("\n")
open(path, "w").write("\n".join(lines))
EOF

describe() {
  local n=$1
  if [ "$n" -eq 0 ]; then echo "none"
  elif [ "$n" -le 16 ]; then printf 'address bit %d inverted (0x%04X)\n' $((n - 1)) $((0x24 ^ (1 << (n - 1))))
  elif [ "$n" -eq 17 ]; then echo "read-mux condition stuck false"
  elif [ "$n" -eq 18 ]; then echo "read-mux condition stuck true"
  elif [ "$n" -le 39 ]; then echo "count bit $((n - 19)) stuck at 0"
  elif [ "$n" -le 60 ]; then echo "count bit $((n - 40)) stuck at 1"
  elif [ "$n" -le 81 ]; then echo "count bit $((n - 61)) inverted"
  else echo "read data bit $((n - 82 + 21)) stuck at 1"
  fi
}

# Bench build, as the sign-off bench builds it
(cd "$work" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique --top-module gce_tb -f tb/gce_tb.f --Mdir obj -o gce_tb \
  --output-groups 2 --output-split-cfuncs 1000 -j $jobs -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1") \
  > "$work/logs/build.log" 2>&1
if [ ! -x "$work/obj/gce_tb" ]; then
  tail -20 "$work/logs/build.log"
  echo "REMAINING MUTANTS FAIL: the bench did not build"
  exit 1
fi

# Runs of the patched design.json, the remaining and register runs first, since they catch most mutants
python3 - "$src/design.json" > "$work/runs.txt" <<'EOF'
import json
import sys

runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]
order = lambda run: 0 if "test=remaining" in run else 1 if "test=registers" in run else 2
print("\n".join(sorted(runs, key=order)))
EOF

# One mutant: its runs in order until one fails or hangs, which catches it. Mutant 0 must pass every run.
# Prints "number verdict seconds run".
run_mutant() {
  local n=$1 args name log rc start
  start=$(date +%s.%N)
  while read -r args; do
    name=$(echo "$args" | tr -c 'a-z0-9_\n' '_')
    log=$work/logs/mutant$n.$name.log
    (cd "$root" && timeout "$runs_timeout" "$work/obj/gce_tb" $args +mutant=$n +period_ns=0.666) > "$log" 2>&1
    rc=$?
    if [ $rc -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
      [ $rc -eq 124 ] && args="$args (timeout)"
      echo "$n caught $(echo "$(date +%s.%N) - $start" | bc) $args"
      return
    fi
  done < "$work/runs.txt"
  echo "$n survived $(echo "$(date +%s.%N) - $start" | bc) -"
}
export -f run_mutant
export work root runs_timeout

seq 0 92 | xargs -P $jobs -I{} bash -c 'run_mutant {}' | sort -n > "$work/verdicts.txt"

# Table
{
  echo "mutant,change,verdict,run,seconds"
  while read -r n verdict seconds run; do
    if [ "$n" -eq 0 ]; then
      verdict=$([ "$verdict" = survived ] && echo passes || echo fails)
    fi
    printf '%d,%s,%s,%s,%.1f\n' "$n" "$(describe "$n")" "$verdict" "$run" "$seconds"
  done < "$work/verdicts.txt"
} > "$out/mutants.csv"

base=$(awk '$1 == 0 {print $2}' "$work/verdicts.txt")
caught=$(awk '$1 > 0 && $2 == "caught"' "$work/verdicts.txt" | wc -l)
survived=$(awk '$1 > 0 && $2 != "caught"' "$work/verdicts.txt" | wc -l)
total=$(awk '$1 > 0' "$work/verdicts.txt" | wc -l)
{
  echo "sources: $src"
  echo "runs: $(paste -s -d ';' "$work/runs.txt")"
  echo "unmutated: $([ "$base" = survived ] && echo "every run passes" || echo "a run fails")"
  echo "caught $caught of $total mutants"
  awk -F, 'NR > 1 && $1 > 0 && $3 != "caught" {print "survived: " $2}' "$out/mutants.csv"
} | tee "$out/summary.txt"

if [ "$base" != survived ] || [ "$survived" -ne 0 ] || [ "$total" -ne 92 ]; then
  echo "REMAINING MUTANTS FAIL"
  exit 1
fi
echo "REMAINING MUTANTS PASS"
