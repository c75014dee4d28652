#!/bin/bash
# Clock-gate assertions (tb/gce_gating_checks.sv) on every run of the top-level bench, and faults that they must catch
# Usage: scripts/gating_check.sh [--out DIR] [--fault all | --fault NAME | --list]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/checks/gating
fault=""
jobs=4
build_timeout=900
run_timeout=120

# Faults: name, the group of checks that must catch it, file, instance, port and the value that it is held at.
# The enable of each gate is held open, then four gates open in more cycles than needed (three of them on
# release 1.1's load conditions), one test enable is held high, and so is the enable of the cell inside the
# clock_gate wrapper.
fault_table="
xbar_input        xbar_input        rtl/top/gce_xbar.sv              u_gate              enable       1'b1
column_bus        column_bus        rtl/top/gce_xbar_column.sv       u_gate              enable       1'b1
xbar_select       xbar_select       rtl/top/gce_xbar_column.sv       u_select_gate       enable       1'b1
xbar_output       xbar_output       rtl/top/gce_xbar_column.sv       u_data_gate         enable       1'b1
fifo_entry        fifo_entry        rtl/top/gce_weight_prefetch.sv   u_gate              enable       1'b1
distribution      distribution      rtl/top/gce_weight_prefetch.sv   u_distribution_gate enable       1'b1
queue_address     queue_address     rtl/top/gce_collector.sv         u_allocate_gate     enable       1'b1
queue_byte        queue_byte        rtl/top/gce_collector.sv         u_gate              enable       1'b1
result_pin        result_pin        rtl/top/gce_collector.sv         u_pin_gate          enable       1'b1
address_table     address_table     rtl/top/gce_addr_gen.sv          u_gate              enable       1'b1
settings          settings          rtl/top/gce_ctrl_regs.sv         u_settings_gate     enable       1'b1
operand           operand           rtl/tile/gce_mac_lane.sv         u_operand_gate      enable       1'b1
product           product           rtl/tile/gce_mac_lane.sv         u_product_gate      enable       1'b1
sum               sum               rtl/tile/gce_mac_lane.sv         u_sum_gate          enable       1'b1
requant_select    requant_select    rtl/tile/gce_requantizer.sv      u_select_gate       enable       1'b1
requant_multiply  requant_multiply  rtl/tile/gce_requantizer.sv      u_multiply_gate     enable       1'b1
requant_round     requant_round     rtl/tile/gce_requantizer.sv      u_round_gate        enable       1'b1
requant_coarse    requant_coarse    rtl/tile/gce_requantizer.sv      u_coarse_gate       enable       1'b1
requant_fine      requant_fine      rtl/tile/gce_requantizer.sv      u_fine_gate         enable       1'b1
requant_result    requant_result    rtl/tile/gce_requantizer.sv      u_result_gate       enable       1'b1
param_write       param_write       rtl/tile/gce_channel_params.sv   u_write_gate        enable       1'b1
param_bias        param_bias        rtl/tile/gce_channel_params.sv   u_bias_gate         enable       1'b1
param_scale       param_scale       rtl/tile/gce_channel_params.sv   u_scale_gate        enable       1'b1
param_shift       param_shift       rtl/tile/gce_channel_params.sv   u_shift_gate        enable       1'b1
weight_bank       weight_bank       rtl/tile/gce_weight_register.sv  u_gate              enable       1'b1
accumulator       accumulator       rtl/tile/gce_mac_lane.sv         u_accumulator_gate  enable       1'b1
drain             drain             rtl/tile/gce_mac_lane.sv         u_drain_gate        enable       1'b1
column_bus_wide   column_bus        rtl/top/gce_xbar_column.sv       u_gate              enable       bus_load_q||ret_valid
fifo_entry_free   fifo_entry        rtl/top/gce_weight_prefetch.sv   u_gate              enable       write_pointer_q[e]&&count_q!=4'(DEPTH)
distribution_held distribution      rtl/top/gce_weight_prefetch.sv   u_distribution_gate enable       count_q!=4'd0
result_pin_free   result_pin        rtl/top/gce_collector.sv         u_pin_gate          enable       pin_load
xbar_input_test   xbar_input        rtl/top/gce_xbar.sv              u_gate              test_enable  1'b1
cell_enable       cell              rtl/lib/clock_gate.sv            u_icg               ENA          1'b1
"
fault_names=$(echo "$fault_table" | awk 'NF == 6 {print $1}')

while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$(realpath -m "$2"); shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    --list) echo "$fault_names"; exit 0 ;;
    *) echo "GATING CHECK FAIL: unknown argument $1"; exit 1 ;;
  esac
done

case "$out" in
  "$root" | "$root/build" | "$root/rtl" | "$root/tb" | / ) echo "GATING CHECK FAIL: $out is no output folder"; exit 1 ;;
esac

if [ -n "$fault" ] && [ "$fault" != all ] && ! echo "$fault_names" | grep -qx "$fault"; then
  echo "GATING CHECK FAIL: no fault $fault (scripts/gating_check.sh --list)"
  exit 1
fi

for file in design.json tb/gce_gating_checks.sv; do
  if [ ! -f "$root/$file" ]; then
    echo "GATING CHECK FAIL: $file is missing"
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out"

# Bench of design.json: its files, include folders and runs
python3 - "$root" "$out" <<'EOF' || { echo "GATING CHECK FAIL: design.json has no usable bench"; exit 1; }
import glob
import json
import os
import sys

root, out = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(root, "design.json")))
bench = design["bench"]
models = sorted(os.path.relpath(path, root) for path in glob.glob(os.path.join(root, "tb/models/*.sv")))
files = design["files"] + models + bench["files"]
for path in files:
    if not os.path.isfile(os.path.join(root, path)):
        sys.exit(f"{path} is missing")
open(os.path.join(out, "files.txt"), "w").write("\n".join(files) + "\n")
folders = (design.get("inc") or []) + (bench.get("inc") or [])
open(os.path.join(out, "inc.txt"), "w").write("\n".join(folders) + "\n")
open(os.path.join(out, "top.txt"), "w").write(bench["top"] + "\n")
if not bench["plusargs"]:
    sys.exit("no runs")
open(os.path.join(out, "runs.txt"), "w").write("\n".join(bench["plusargs"]) + "\n")
EOF

bench_top=$(cat "$out/top.txt")
run_count=$(wc -l < "$out/runs.txt")

# Bench build from a source folder that holds rtl/ and tb/, with or without the checks, on THREADS
# threads; the binary is NAME/obj/bench
build_bench() {
  local name=$1 source=$2 checks=$3 threads=$4 files=() folders=() folder file
  mkdir -p "$out/$name"
  while read -r file; do
    [ -n "$file" ] && files+=("$source/$file")
  done < "$out/files.txt"
  [ "$checks" = yes ] && files+=("$source/tb/gce_gating_checks.sv")
  while read -r folder; do
    [ -n "$folder" ] && folders+=("-I$source/$folder")
  done < "$out/inc.txt"
  timeout "$build_timeout" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module "$bench_top" "${folders[@]}" "${files[@]}" --Mdir "$out/$name/obj" -o bench \
    --output-groups 4 --output-split-cfuncs 1000 -j "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    > "$out/$name/build.log" 2>&1
  [ -x "$out/$name/obj/bench" ]
}

# One run of a bench; prints "verdict seconds" into the log's .verdict file.
# A run passes with BENCH PASS, no BENCH FAIL and no error, and with the checks also their tally.
run_bench() {
  local binary=$1 log=$2 checks=$3 args=$4 extra=$5 start rc verdict=PASS
  start=$(date +%s.%N)
  (cd "$root" && timeout "$run_timeout" "$binary" +verilator+seed+1 +verilator+error+limit+100 $args $extra \
    +period_ns=0.666) > "$log" 2>&1
  rc=$?
  if [ $rc -eq 124 ]; then
    verdict="FAIL(timeout)"
  elif [ $rc -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=FAIL
  elif [ "$checks" = yes ] && ! grep -q '^GATING CHECKS PASS' "$log"; then
    verdict="FAIL(no tally)"
  fi
  echo "$verdict $(awk "BEGIN {printf \"%.1f\", $(date +%s.%N) - $start}")" > "$log.verdict"
}

run_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g'
}

log_name() {
  run_name "$1" | tr -c 'a-zA-Z0-9_=,\n' '_'
}

# Job pool of $jobs processes
pool_wait() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
}

# Every run of one bench in parallel; prints a line per run, returns non-zero if one fails
run_all() {
  local name=$1 checks=$2 extra=${3:-} args failed=0 log
  mkdir -p "$out/$name/runs"
  while read -r args; do
    [ -z "$args" ] && continue
    pool_wait
    run_bench "$out/$name/obj/bench" "$out/$name/runs/$(log_name "$args").log" "$checks" "$args" "$extra" &
  done < "$out/runs.txt"
  wait
  while read -r args; do
    [ -z "$args" ] && continue
    log=$out/$name/runs/$(log_name "$args").log
    read -r verdict seconds < "$log.verdict"
    printf '  %-40s %-16s %6s s\n' "$(run_name "$args")" "$verdict" "$seconds"
    [ "$verdict" = PASS ] || failed=1
    if [ "$verdict" != PASS ] && [ "$checks" = yes ]; then
      grep -E '^GATING .*[1-9][0-9]* failures|^GATING (UNCHECKED|MISSING)|gating [a-z_]+:' "$log" | head -5 | sed 's/^/      /'
    fi
  done < "$out/runs.txt"
  return $failed
}

# A copy of rtl/ and tb/ with the faulty ports replaced: by their held value for one fault, or for every
# fault by a selection on +gating_fault=NAME
make_copy() {
  local copy=$1 mode=$2
  shift 2
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$root/tb" "$copy/"
  echo "$fault_table" | awk 'NF == 6' > "$copy/faults.txt"
  python3 - "$copy" "$mode" "$@" <<'EOF'
import re
import sys

copy, mode, names = sys.argv[1], sys.argv[2], sys.argv[3:]
table = [line.split() for line in open(f"{copy}/faults.txt") if line.split()]
problems = []
for name, group, path, instance, port_name, value in table:
    if name not in names:
        continue
    text = open(f"{copy}/{path}").read()
    starts = [m for m in re.finditer(r"^([ \t]*)\w+\s+" + instance + r"\s*\(", text, re.M)]
    if len(starts) != 1:
        problems.append(f"{name}: {len(starts)} instances {instance} in {path}, expected 1")
        continue
    start = starts[0]
    port = re.compile(r"\." + port_name + r"\s*\(").search(text, start.end())
    if port is None:
        problems.append(f"{name}: {instance} in {path} has no port {port_name}")
        continue
    depth, end = 1, port.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[end], 0)
        end += 1
    expression = text[port.end():end - 1].strip()
    if mode == "literal":
        replacement = value
        declaration = ""
    else:
        flag = f"gating_fault_{name}"
        replacement = f"{flag} ? {value} : ({expression})"
        indent = start.group(1)
        declaration = (f"{indent}bit {flag} = 1'b0;\n"
                       f"{indent}initial begin\n"
                       f"{indent}  string selected;\n"
                       f"{indent}  if ($value$plusargs(\"gating_fault=%s\", selected)) {flag} = selected == \"{name}\";\n"
                       f"{indent}end\n\n")
    text = text[:start.start()] + declaration + text[start.start():port.end()] + replacement + text[end - 1:]
    open(f"{copy}/{path}", "w").write(text)
    print(f"{name}: {path} {instance}, {port_name} ({expression}) -> {replacement}")
if problems:
    print("\n".join(problems))
    sys.exit(1)
EOF
}

# Verdict of one fault from its two sets of runs: the plain bench's and the checks'.
# The checks catch the fault when an assertion of the fault's group fails.
fault_runs() {
  local name=$1 extra=$2 plain_failed="" caught="" others="" args log verdict seconds group
  group=$(echo "$fault_table" | awk -v name="$name" 'NF == 6 && $1 == name {print $2}')
  mkdir -p "$out/faults/$name"
  while read -r args; do
    [ -z "$args" ] && continue
    log=$out/faults/$name/plain.$(log_name "$args").log
    run_bench "$out/plain/obj/bench" "$log" no "$args" "$extra"
    read -r verdict seconds < "$log.verdict"
    [ "$verdict" = PASS ] || plain_failed="${plain_failed:-$(run_name "$args")}"
  done < "$out/runs.txt"
  while read -r args; do
    [ -z "$args" ] && continue
    log=$out/faults/$name/checks.$(log_name "$args").log
    run_bench "$out/checks/obj/bench" "$log" yes "$args" "$extra"
    if grep -q -E "gating $group: |^GATING $group: [0-9]+ gates, [1-9]" "$log"; then
      caught=$(run_name "$args")
      break
    fi
    if [ -z "$others" ]; then
      others=$(grep -o -E 'gating [a-z_]+: ' "$log" | head -1 | sed 's/gating //; s/: //')
    fi
  done < "$out/runs.txt"
  {
    if [ -n "$plain_failed" ]; then echo "plain FAILS($plain_failed)"; else echo "plain passes"; fi
    if [ -n "$caught" ]; then echo "checks CAUGHT($caught)"
    elif [ -n "$others" ]; then echo "checks OTHER($others)"
    else echo "checks MISSED"
    fi
  } > "$out/faults/$name/verdict"
}

# Checks on rtl/
if [ -z "$fault" ]; then
  echo "gating check: building the bench with the checks"
  if ! build_bench checks "$root" yes "$jobs"; then
    tail -20 "$out/checks/build.log"
    echo "GATING CHECK FAIL: the bench with the checks did not build (log $out/checks/build.log)"
    exit 1
  fi
  echo "gating check: $run_count runs"
  if run_all checks yes; then
    passed=$run_count
  else
    passed=$(grep -l '^PASS' "$out"/checks/runs/*.verdict | wc -l)
  fi
  grep -h -o '^GATING [a-z_]*: [0-9]* gates' "$out"/checks/runs/*.log | sort | uniq -c |
    awk '$1 != '"$run_count"' {print "  gate count differs between runs:", $0}'
  grep -h '^GATING CHECKS PASS' "$out"/checks/runs/*.log | sort -u | sed 's/^/  /'
  if [ "$passed" -eq "$run_count" ]; then
    echo "GATING CHECK PASS: $passed of $run_count runs"
    exit 0
  fi
  echo "GATING CHECK FAIL: $passed of $run_count runs pass (logs in $out/checks/runs)"
  exit 1
fi

# Faults: all of them in one copy, each chosen at run time, or one alone with its port replaced in the copy
if [ "$fault" = all ]; then
  names=$fault_names
  mode=select
else
  names=$fault
  mode=literal
fi
echo "gating faults: copy of rtl/ with $mode enables"
if ! make_copy "$out/copy" "$mode" $names > "$out/copy.log"; then
  cat "$out/copy.log"
  echo "GATING FAULTS FAIL: a gate of the fault table was not found"
  exit 1
fi
sed 's/^/  /' "$out/copy.log"

echo "gating faults: building the plain bench and the bench with the checks"
build_bench plain "$out/copy" no $((jobs / 2)) &
plain_build=$!
build_bench checks "$out/copy" yes $((jobs - jobs / 2)) &
checks_build=$!
wait $plain_build
plain_built=$?
wait $checks_build
checks_built=$?
if [ $plain_built -ne 0 ] || [ $checks_built -ne 0 ]; then
  tail -20 "$out/plain/build.log" "$out/checks/build.log"
  echo "GATING FAULTS FAIL: a bench of the copy did not build"
  exit 1
fi

# Without a fault selected the copy must pass the plain bench. A group of checks that fails there
# already can't show its fault, which is then reported as not judged.
failing_groups=""
if [ "$mode" = select ]; then
  echo "gating faults: the copy without a fault, plain bench"
  if ! run_all plain no; then
    echo "GATING FAULTS FAIL: the copy fails the plain bench without a fault"
    exit 1
  fi
  echo "gating faults: the copy without a fault, with the checks"
  run_all checks yes
  failing_groups=$(grep -h -o -E 'gating [a-z_]+: ' "$out"/checks/runs/*.log | sed 's/gating //; s/: //' | sort -u)
  [ -n "$failing_groups" ] && echo "  groups that fail without a fault:" $failing_groups
fi

echo "gating faults: ${mode} faults, each on every run of the plain bench and on the checks until they fail"
[ "$mode" = literal ] && echo "  (no run without the fault here: read the result beside the checks on rtl/)"
for name in $names; do
  pool_wait
  if [ "$mode" = select ]; then
    fault_runs "$name" "+gating_fault=$name" &
  else
    fault_runs "$name" "" &
  fi
done
wait

caught=0
missed=0
printf '  %-18s %-36s %s\n' fault "plain bench" "gating checks"
for name in $names; do
  plain=$(sed -n 1p "$out/faults/$name/verdict")
  checks=$(sed -n 2p "$out/faults/$name/verdict")
  group=$(echo "$fault_table" | awk -v name="$name" 'NF == 6 && $1 == name {print $2}')
  if echo "$failing_groups" | grep -qx "$group"; then
    checks="checks NOT JUDGED (fails without the fault)"
  fi
  case "$checks" in
    "checks CAUGHT"*) caught=$((caught + 1)) ;;
    *) missed=$((missed + 1)) ;;
  esac
  printf '  %-18s %-36s %s\n' "$name" "${plain#plain }" "${checks#checks }"
done
total=$((caught + missed))
if [ $missed -eq 0 ]; then
  echo "GATING FAULTS PASS: the checks catch $caught of $total faults"
  exit 0
fi
echo "GATING FAULTS FAIL: the checks catch $caught of $total faults, $missed not"
exit 1
