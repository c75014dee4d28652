#!/bin/sh
# equiv.sh LEVEL NETLIST FOLDER: eqcheck proves a level's last netlist equal
# to its RTL. RTL_FILES, MACROS and MACRO_LIBS are the flow's synthesis
# inputs, and every level is read as synthesis reads it.
#
# The inputs lie in FOLDER/in and eqcheck runs in FOLDER by its real path,
# because it refuses inputs in its working folder and paths through links.
# The top's tiles are hardened blocks, read from their Liberty view in
# reference, netlist and hints alike and compared at their pins.
set -e
level=$1
netlist=$2
folder=$(realpath -m "$3")
threads=${THREADS:-4}
budget=${EQUIV_BUDGET_S:-300}
root=$(pwd)

fail() {
  echo "EQUIV FAIL ($level): $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
rm -rf "$folder"
mkdir -p "$folder/in/reports"
libs=$(FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} tclsh <<'TCL'
source flow/kit.tcl
puts [join [kit_libs SS] " "]
TCL
)

# Synthesis again, writing its stages as hints: the same inputs give the
# same netlist, which is checked against the flow's own. EQUIV_HINTS=none
# leaves them out, for a netlist that is not this synthesis's own (a
# metal-only ECO: release 1.4's synthesis with a cone built apart), where
# the stages mislead the search for a relation between the registers.
hints=${EQUIV_HINTS:-stages}
case "$hints" in
  stages) hints_line="hints: ['in/stages']" ;;
  none) hints_line="" ;;
  *) fail "EQUIV_HINTS is stages or none, not $hints" ;;
esac
if [ "$hints" = stages ]; then
  THREADS=$threads MACROS="$MACROS" MACRO_LIBS="$MACRO_LIBS" gatesyn tools/equiv_synth.tcl "$level" "$folder/in/synth.v" "$folder/in/reports" \
    "$folder/in/stages" > "$folder/synth.log" 2>&1 || fail "synthesis with stages, see $folder/synth.log"
  if [ -f "build/$level/1_synth.sha" ] && ! grep ' rtl/' "build/$level/1_synth.sha" | sha256sum -c --quiet > /dev/null 2>&1; then
    echo "note: the RTL has changed since the flow synthesized build/$level/1_synth.v"
  fi
  if ! cmp -s "$folder/in/synth.v" "build/$level/1_synth.v"; then
    echo "note: the netlist of this synthesis differs from build/$level/1_synth.v, so the hints fit it less"
  fi
fi

# Reference without the scan outputs, which the RTL ties low
for lib in $MACRO_LIBS; do
  libs="$libs $(realpath "$lib")"
done
lib_options=""
for lib in $libs; do
  lib_options="$lib_options --lib $lib"
done
# shellcheck disable=SC2086
gatesyn ref --top "$level" $lib_options --remove-port scan_out \
  --findings "$folder/in/findings.txt" --threads "$threads" -o "$folder/in/ref.v" $RTL_FILES \
  > "$folder/ref.log" 2>&1 || fail "reference, see $folder/ref.log"
[ -f "$folder/in/ref.v.boxes" ] || : > "$folder/in/ref.v.boxes"

# The netlist without its scan outputs
tclsh scripts/remove_port.tcl "$netlist" scan_out "$folder/in/net.v" > "$folder/port.log" 2>&1 || \
  fail "scan_out not taken off the netlist, see $folder/port.log"

# Job: both clocks where the top has two, so glitches and crossings are
# left unchecked there; scan shift held off
if [ "$level" = gce_top ]; then
  clocks="['clk', 'cfg_clk']"
  control="control_rule: off"
else
  clocks="['clk']"
  control=""
fi
lib_list=$(printf "'%s', " $libs | sed 's/, $//')
cat > "$folder/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
constants: {scan_en: 0}
$hints_line
$control
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'equiv.log'
YAML

cd "$folder"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
cd "$root"
tail -5 "$folder/run.log"
if [ $status -ne 0 ]; then
  fail "eqcheck exit $status (0 equivalent, 1 not, 2 no answer), see $folder/run.log"
fi
echo "EQUIV PASS ($level): $netlist equals the RTL"
