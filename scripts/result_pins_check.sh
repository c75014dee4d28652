#!/bin/bash
# Result pin hold check (tb/gce_result_pins_check.sv) on every run of the top-level bench
# Usage: scripts/result_pins_check.sh [--out DIR] [--fault]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/checks/result_pins
fault=no
jobs=4
build_timeout=900
run_timeout=120

while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$(realpath -m "$2"); shift 2 ;;
    --fault) fault=yes; shift ;;
    *) echo "RESULT PINS CHECK FAIL: unknown argument $1"; exit 1 ;;
  esac
done

case "$root/" in
  "$out"/*) echo "RESULT PINS CHECK FAIL: $out holds the checkout"; exit 1 ;;
esac

# Bench of design.json
for file in design.json tb/gce_result_pins_check.sv; do
  if [ ! -f "$root/$file" ]; then
    echo "RESULT PINS CHECK FAIL: $file is missing"
    exit 1
  fi
done

rm -rf "$out/plain" "$out/checked" "$out/rtl" "$out/bench.txt"
mkdir -p "$out"

python3 - "$root" "$out/bench.txt" 2>&1 <<'EOF' || { echo "RESULT PINS CHECK FAIL: design.json has no usable bench"; exit 1; }
import glob
import json
import os
import sys

root, listing = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(root, "design.json")))
bench = design["bench"]
models = sorted(os.path.relpath(path, root) for path in glob.glob(os.path.join(root, "tb/models/*.sv")))
if not models:
    sys.exit("tb/models holds no model")
files = design["files"] + models + bench["files"]
for path in files:
    if not os.path.isfile(os.path.join(root, path)):
        sys.exit(f"{path} is missing")
if not bench["plusargs"]:
    sys.exit("the bench has no runs")
with open(listing, "w") as output:
    output.write(f"top {bench['top']}\n")
    for folder in (design.get("inc") or []) + (bench.get("inc") or []):
        output.write(f"inc {folder}\n")
    for path in files:
        output.write(f"file {path}\n")
    for run in bench["plusargs"]:
        output.write(f"run {run}\n")
EOF

bench_top=$(awk '$1 == "top" {print $2}' "$out/bench.txt")

# Fault: the pin registers load whenever the pins may take a new value
rtl=$root/rtl
if [ "$fault" = yes ]; then
  rtl=$out/rtl
  cp -r "$root/rtl" "$rtl"
  python3 - "$rtl/top/gce_collector.sv" 2>&1 <<'EOF' || exit 1
import sys

path = sys.argv[1]
old = "  clock_gate u_pin_gate (\n    .clk        (clk),\n    .enable     (pop),\n"
new = "  clock_gate u_pin_gate (\n    .clk        (clk),\n    .enable     (pin_load),\n"
text = open(path).read()
count = text.count(old)
if count != 1:
    sys.exit(f"RESULT PINS FAULT FAIL: the enable of u_pin_gate is found {count} times in {path}, expected once")
open(path, "w").write(text.replace(old, new))
EOF
  echo "fault: u_pin_gate enable pop -> pin_load in a copy of rtl/ ($rtl)"
fi

# Build, with the RTL files taken from $rtl
build_bench() {
  local name=$1 checks=$2 sources=() folders=() key value
  mkdir -p "$out/$name"
  while read -r key value; do
    case "$key" in
      inc) folders+=("-I$root/$value") ;;
      file) case "$value" in
              rtl/*) sources+=("$rtl/${value#rtl/}") ;;
              *) sources+=("$root/$value") ;;
            esac ;;
    esac
  done < "$out/bench.txt"
  [ "$checks" = yes ] && sources+=("$root/tb/gce_result_pins_check.sv")
  echo "build $name: ${#sources[@]} files"
  (cd "$root" && timeout "$build_timeout" verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    --top-module "$bench_top" -o bench --Mdir "$out/$name/obj" -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    "${folders[@]}" "${sources[@]}") > "$out/$name/build.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || [ ! -x "$out/$name/obj/bench" ]; then
    echo "build $name failed (exit $status), see $out/$name/build.log"
    return 1
  fi
}

# One run; its verdict goes to the log's .verdict file. A run passes when it
# exits cleanly, its last bench verdict is BENCH PASS, no assertion failed and,
# with the checks, their tally shows no failure.
run_bench() {
  local binary=$1 log=$2 checks=$3 args=$4 status verdict=PASS
  (cd "$root" && timeout "$run_timeout" prlimit --fsize=50000000 --core=0 --stack=1000000000 \
    "$binary" +verilator+seed+1 $args +period_ns=0.666) > "$log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    verdict="FAIL timeout"
  elif grep -q 'RESULT PINS:' "$log"; then
    verdict="FAIL result pins"
  elif [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    verdict="FAIL bench"
  elif grep -q 'Assertion failed' "$log"; then
    verdict="FAIL assertion"
  elif [ $status -ne 0 ] || grep -q '%Error' "$log"; then
    verdict="FAIL exit $status"
  elif [ "$checks" = yes ] && ! grep -q -E '^RESULT PINS CHECK: [0-9]+ cycles .* judged, 0 failures' "$log"; then
    verdict="FAIL no tally"
  fi
  echo "$verdict" > "$log.verdict"
}

log_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g' | tr -c 'a-zA-Z0-9_=,\n' '_'
}

# Every run of one bench, $jobs at a time; a line per run and a summary
run_all() {
  local name=$1 checks=$2 args log verdict judged total=0 passed=0 cycles=0
  mkdir -p "$out/$name/runs"
  while read -r args; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_bench "$out/$name/obj/bench" "$out/$name/runs/$(log_name "$args").log" "$checks" "$args" < /dev/null &
  done < <(sed -n 's/^run //p' "$out/bench.txt")
  wait

  while read -r args; do
    log=$out/$name/runs/$(log_name "$args").log
    verdict=$(cat "$log.verdict" 2>/dev/null || echo "FAIL no verdict")
    judged=$(sed -n 's/^RESULT PINS CHECK: \([0-9]*\) cycles.*/\1/p' "$log" | tail -n 1)
    total=$((total + 1))
    [ "$verdict" = PASS ] && passed=$((passed + 1))
    cycles=$((cycles + ${judged:-0}))
    printf '  %-12s %-44s %-16s %s\n' "$name" "$args" "$verdict" "${judged:+$judged cycles judged}"
    if [ "$verdict" != PASS ]; then
      grep -m 2 -E 'RESULT PINS:|^BENCH FAIL|^ERROR' "$log" | sed 's/^/      /'
    fi
  done < <(sed -n 's/^run //p' "$out/bench.txt")

  if [ "$checks" = yes ]; then
    echo "$name: $passed of $total runs pass, $cycles cycles with res_valid low judged"
    [ "$cycles" -gt 0 ] || return 1
  else
    echo "$name: $passed of $total runs pass"
  fi
  [ "$passed" -eq "$total" ]
}

if [ "$fault" = no ]; then
  if ! build_bench checked yes; then
    echo "RESULT PINS CHECK FAIL: the bench does not build"
    exit 1
  fi
  if run_all checked yes; then
    echo "RESULT PINS CHECK PASS"
    exit 0
  fi
  echo "RESULT PINS CHECK FAIL"
  exit 1
fi

# On the fault the checked bench must fail by an assertion; the plain bench
# is run only to report whether it notices the fault alone
if ! build_bench plain no || ! build_bench checked yes; then
  echo "RESULT PINS FAULT FAIL: the faulty design does not build, so the check is not exercised"
  exit 1
fi
if run_all plain no; then
  plain="the plain bench passes on the fault"
else
  plain="the plain bench fails on the fault too"
fi
run_all checked yes
caught=$(grep -l 'RESULT PINS:' "$out"/checked/runs/*.log 2>/dev/null | wc -l)
if [ "$caught" -gt 0 ]; then
  echo "RESULT PINS FAULT PASS: the assertions fail in $caught runs, $plain"
  exit 0
fi
echo "RESULT PINS FAULT FAIL: no assertion failed on the fault, $plain"
exit 1
