#!/bin/bash
# Mutants of the DROPPED register and its read term against the bench
# Usage: scripts/dropped_mutants.sh [SOURCES [OUTPUT]], by default the project's root and build/checks/dropped_mutants
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
src=$(realpath "${1:-$root}")
out=$(realpath -m "${2:-$root/build/checks/dropped_mutants}")
work=$out/work
runs_timeout=120
jobs=4

for file in design.json tb/gce_tb.f rtl/top/gce_ctrl_regs.sv; do
  if [ ! -f "$src/$file" ]; then
    echo "DROPPED MUTANTS FAIL: $src/$file is missing"
    exit 1
  fi
done

case "$out" in
  "$root" | "$root/build" | / ) echo "DROPPED MUTANTS FAIL: $out is no output folder"; exit 1 ;;
esac
rm -rf "$out"
mkdir -p "$work/logs"
cp -r "$src/rtl" "$src/tb" "$src/design.json" "$work/"

# Every mutant in a copy of the control registers, selected by +mutant=N (0 for none), so that one build serves
# them all. The copy keeps the register's set, clear and reset terms and its read term as written, and fails if
# it can't find them.
python3 - "$work/rtl/top/gce_ctrl_regs.sv" "$work/mutants.txt" <<'EOF' || { echo "DROPPED MUTANTS FAIL: the DROPPED logic was not found"; exit 1; }
import re
import sys

path, table = sys.argv[1], sys.argv[2]
text = open(path).read()

block = re.compile(
    r"(?P<indent>[ ]*)always_ff @\(posedge clk\) begin\s*"
    r"if \((?P<reset>[^()]*)\) begin\s*(?P<register>\w+) <= (?P<reset_value>[^;]+);\s*"
    r"end else if \((?P<clear>[^()]*)\) begin\s*(?P=register) <= (?P<clear_value>[^;]+);\s*"
    r"end else if \((?P<set>[^()]*)\) begin\s*(?P=register) <= (?P<set_value>[^;]+);\s*"
    r"end\s*end\n")
found = [match for match in block.finditer(text) if match["register"] == "dropped_q"]
if len(found) != 1:
    sys.exit("expected one always_ff block of dropped_q with a reset, a clear and a set")
found = found[0]
register, reset, clear, setting = found["register"], found["reset"], found["clear"], found["set"]

item = re.compile(r"(?P<indent>[ ]*)REG_STATUS\s*:\s*access_rdata\s*=\s*"
                  r"\{\s*29'b0\s*,\s*(?P<dropped>\w+)\s*,\s*(?P<done>\w+)\s*,\s*(?P<busy>\w+)\s*\}\s*;\n")
items = list(item.finditer(text))
if len(items) != 1 or items[0]["dropped"] != register:
    sys.exit("expected one STATUS item in the read mux with the register at bit 2")
status = items[0]

# Mutants: the change, and the statement that makes it. Other orders of the three terms are left out, because no
# port can tell them: the set and the clear never meet, since a start needs busy_q low; the clear and the reset give
# the same value; and a set ahead of the reset acts only at the first edge of a reset that lasts 36 cycles or more,
# whose next edge clears the register again. The priority mutant is a clear by any START, ahead of the set.
changes = [
    ("set stuck at 0", "mutant_set = 1'b0;"),
    ("set stuck at 1", "mutant_set = 1'b1;"),
    ("set by a write while idle too", "mutant_set = write;"),
    ("set while busy without a write", "mutant_set = busy_q;"),
    ("set by a read while busy too", "mutant_set = access_valid && busy_q;"),
    ("set by a write while idle instead", "mutant_set = write && !busy_q;"),
    ("set on BUSY one cycle late", "mutant_set = write && mutant_busy_late_q;"),
    ("set not in the cycle where the layer finishes", f"mutant_set = ({setting}) && !layer_done;"),
    ("set not by CTRL", f"mutant_set = ({setting}) && access_addr != REG_CTRL;"),
    ("set not by CTRL with START at 1", f"mutant_set = ({setting}) && !(access_addr == REG_CTRL && access_wdata[0]);"),
    ("set not by CTRL with START at 0", f"mutant_set = ({setting}) && !(access_addr == REG_CTRL && !access_wdata[0]);"),
    ("set not by ID or STATUS or REMAINING",
     f"mutant_set = ({setting}) && access_addr != REG_ID && access_addr != REG_STATUS && access_addr != REG_REMAINING;"),
    ("set not by CONFIG to OUT_BASE",
     f"mutant_set = ({setting}) && !(access_addr >= REG_CONFIG && access_addr <= REG_OUT_BASE);"),
    ("set not by SHUFFLE", f"mutant_set = ({setting}) && !hit_shuffle;"),
    ("set not by BIAS or SCALE or SHIFT",
     f"mutant_set = ({setting}) && !(access_addr[15:8] >= REG_BIAS[15:8] && access_addr[15:8] <= REG_SHIFT[15:8]);"),
    ("set not by addresses from 0x0500", f"mutant_set = ({setting}) && access_addr < 16'h0500;"),
    ("set not by unnamed addresses below 0x0100",
     f"mutant_set = ({setting}) && !(access_addr[15:8] == 8'h00 && access_addr > REG_REMAINING);"),
    ("set not by addresses that are no multiple of 4", f"mutant_set = ({setting}) && access_addr[1:0] == 2'b00;"),
    ("clear stuck at 0", "mutant_clear = 1'b0;"),
    ("cleared by every write while idle", "mutant_clear = write && !busy_q;"),
    ("cleared by every CTRL write while idle", "mutant_clear = write && access_addr == REG_CTRL && !busy_q;"),
    ("cleared by START while busy too and ahead of the set",
     "mutant_clear = write && access_addr == REG_CTRL && access_wdata[0];"),
    ("cleared only by a start that runs a layer", f"mutant_clear = ({clear}) && !zero_shape;"),
    ("cleared by the layer's start pulse instead", "mutant_clear = layer_start;"),
    ("cleared when the layer finishes too", f"mutant_clear = ({clear}) || layer_done;"),
    ("cleared by a read of STATUS too",
     f"mutant_clear = ({clear}) || (access_valid && !access_write && access_addr == REG_STATUS);"),
    ("cleared by every read too", f"mutant_clear = ({clear}) || (access_valid && !access_write);"),
    ("reset lost", "mutant_reset = 1'b0;"),
    ("reset value inverted", ""),
    ("STATUS bit 2 stuck at 0", "mutant_status[2] = 1'b0;"),
    ("STATUS bit 2 stuck at 1", "mutant_status[2] = 1'b1;"),
    ("STATUS bit 2 inverted", f"mutant_status[2] = !{register};"),
    ("DROPPED read at bit 3", f"mutant_status[3:2] = {{{register}, 1'b0}};"),
    ("DROPPED and DONE swapped", f"mutant_status[2:1] = {{{status['done']}, {register}}};"),
    ("STATUS bit 2 reads DROPPED or BUSY", f"mutant_status[2] = {register} || {status['busy']};"),
    ("STATUS bit 2 reads DROPPED only while idle", f"mutant_status[2] = {register} && !{status['busy']};"),
]
first_moved = len(changes) + 1
changes += [(f"DROPPED read at 0x{0x0008 ^ 1 << bit:04X} instead of STATUS", "") for bit in range(16)]
changes += [(f"DROPPED read at 0x{0x0008 ^ 1 << bit:04X} too", "") for bit in range(16)]
changes += [("DROPPED read at bit 2 of every address", "")]
number = {change: n + 1 for n, (change, _) in enumerate(changes)}
last_moved = first_moved + 15
everywhere = number["DROPPED read at bit 2 of every address"]

cases = {"mutant_set": [], "mutant_clear": [], "mutant_reset": [], "mutant_status": []}
for n, (change, statement) in enumerate(changes, 1):
    if statement:
        cases[statement.split()[0].split("[")[0]].append(f"      {n}: {statement}")

selection = f"""  // Mutant selection
  int mutant = 0;
  logic mutant_set;
  logic mutant_clear;
  logic mutant_reset;
  logic mutant_busy_late_q;
  logic [31:0] mutant_status;
  logic [15:0] mutant_flip;
  logic mutant_extra_hit;

  initial begin
    void'($value$plusargs("mutant=%d", mutant));
  end

  always_ff @(posedge clk) begin
    mutant_busy_late_q <= busy_q;
  end

  always_comb begin
    mutant_set = {setting};
    mutant_clear = {clear};
    mutant_reset = {reset};
    case (mutant)
{chr(10).join(cases["mutant_set"] + cases["mutant_clear"] + cases["mutant_reset"])}
      default: ;
    endcase
  end

  always_comb begin
    mutant_status = {{29'b0, {register}, {status['done']}, {status['busy']}}};
    case (mutant)
{chr(10).join(cases["mutant_status"])}
      default: if (mutant >= {first_moved} && mutant <= {last_moved}) mutant_status[2] = 1'b0;
    endcase
  end

  assign mutant_flip = 16'(1) << ((mutant - {first_moved}) % 16);
  assign mutant_extra_hit = (mutant >= {first_moved} && mutant < {everywhere} && access_addr == (REG_STATUS ^ mutant_flip)) ||
                            mutant == {everywhere};
"""

mutated = f"""{found['indent']}always_ff @(posedge clk) begin
{found['indent']}  if (mutant_reset) begin
{found['indent']}    {register} <= mutant == {number['reset value inverted']} ? !({found['reset_value']}) : {found['reset_value']};
{found['indent']}  end else if (mutant_clear) begin
{found['indent']}    {register} <= {found['clear_value']};
{found['indent']}  end else if (mutant_set) begin
{found['indent']}    {register} <= {found['set_value']};
{found['indent']}  end
{found['indent']}end
"""

# The read mux: the always_comb around the STATUS item, whose closing end gets the extra read term
lines = text[:status.start()].split("\n")
start_line = max(n for n, line in enumerate(lines) if re.fullmatch(r"\s*always_comb begin", line))
indent = re.match(r"\s*", lines[start_line])[0]
rest = text[status.end():].split("\n")
end_line = next(n for n, line in enumerate(rest) if line == f"{indent}end")
rest[end_line:end_line] = [f"{indent}  if (mutant_extra_hit) access_rdata[2] = access_rdata[2] | {register};"]
lines[start_line:start_line] = selection.split("\n")
text = "\n".join(lines) + f"{status['indent']}REG_STATUS: access_rdata = mutant_status;\n" + "\n".join(rest)

if text.count(found[0]) != 1:
    sys.exit("the dropped_q block moved")
text = text.replace(found[0], mutated)
open(path, "w").write(text)
with open(table, "w") as handle:
    for n, (change, _) in enumerate(changes, 1):
        handle.write(f"{n}\t{change}\n")
EOF

total=$(wc -l < "$work/mutants.txt")

# Bench build, as the sign-off bench builds it
(cd "$work" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique --top-module gce_tb -f tb/gce_tb.f --Mdir obj -o gce_tb \
  --output-groups 2 --output-split-cfuncs 1000 -j $jobs -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1") \
  > "$work/logs/build.log" 2>&1
if [ ! -x "$work/obj/gce_tb" ]; then
  tail -20 "$work/logs/build.log"
  echo "DROPPED MUTANTS FAIL: the bench did not build"
  exit 1
fi

# Runs of the patched design.json, the dropped, register and remaining runs first, since they catch most mutants
python3 - "$src/design.json" > "$work/runs.txt" <<'EOF'
import json
import sys

runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]
order = ["test=dropped", "test=registers", "test=remaining"]
print("\n".join(sorted(runs, key=lambda run: next((n for n, name in enumerate(order) if name in run), len(order)))))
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

seq 0 "$total" | xargs -P $jobs -I{} bash -c 'run_mutant {}' | sort -n > "$work/verdicts.txt"

# Table
{
  echo "mutant,change,verdict,run,seconds"
  while read -r n verdict seconds run; do
    if [ "$n" -eq 0 ]; then
      change="none"
      verdict=$([ "$verdict" = survived ] && echo passes || echo fails)
    else
      change=$(awk -F'\t' -v n="$n" '$1 == n {print $2}' "$work/mutants.txt")
    fi
    printf '%d,%s,%s,%s,%.1f\n' "$n" "$change" "$verdict" "$run" "$seconds"
  done < "$work/verdicts.txt"
} > "$out/mutants.csv"

base=$(awk '$1 == 0 {print $2}' "$work/verdicts.txt")
caught=$(awk '$1 > 0 && $2 == "caught"' "$work/verdicts.txt" | wc -l)
survived=$(awk '$1 > 0 && $2 != "caught"' "$work/verdicts.txt" | wc -l)
judged=$(awk '$1 > 0' "$work/verdicts.txt" | wc -l)
{
  echo "sources: $src"
  echo "runs: $(paste -s -d ';' "$work/runs.txt")"
  echo "unmutated: $([ "$base" = survived ] && echo "every run passes" || echo "a run fails")"
  echo "caught $caught of $total mutants"
  awk -F'\t' 'NR == FNR {change[$1] = $2; next} {split($0, verdict, " ")} verdict[1] > 0 && verdict[2] != "caught" {
    print "survived: " verdict[1] " " change[verdict[1]]}' "$work/mutants.txt" "$work/verdicts.txt"
} | tee "$out/summary.txt"

if [ "$base" != survived ] || [ "$survived" -ne 0 ] || [ "$judged" -ne "$total" ] || [ "$total" -eq 0 ]; then
  echo "DROPPED MUTANTS FAIL"
  exit 1
fi
echo "DROPPED MUTANTS PASS"
