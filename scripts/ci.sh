#!/usr/bin/env bash
# Landing checks: sign-off's lock, design, bench and mutants of the tile and
# the top, the flow at full size through detailed routing with its gate for
# the tile and both outlines of the top, sign-off's early run on each placed
# level, and the project's own checks. With a patch in eco/, also the
# patched copy's bench and model and the ECO on the routed top with its
# checks. A failing
# step whose name stands as a row of signoff/pending is a listed miss; any
# other failure fails the run.
#
# Three groups run side by side: sign-off's simulations (bench, coverage
# and mutants) with the result pin monitor, the project's other simulations
# (mutants of the REMAINING and DROPPED logic, gate assertions), each on 4
# jobs, and the flow with the checks that read its layout (THREADS). Each group's
# steps run in order; the simulation groups' reports follow the flow's.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
export THREADS
BUILD=build
pending=signoff/pending
mkdir -p "$BUILD/ci"
results="$BUILD/ci/results"
: > "$results"

step() {
  local name=$1
  shift
  local log="$BUILD/ci/$name.log"
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "passed $name" >> "$results"
    echo "--- $name passed in $((SECONDS - start)) s"
    tail -3 "$log"
  elif [ -f "$pending" ] && grep -Eq "^$name([[:space:]]|$)" "$pending"; then
    echo "listed $name" >> "$results"
    echo "--- $name failed in $((SECONDS - start)) s, listed in signoff/pending"
    tail -15 "$log"
  else
    echo "failed $name" >> "$results"
    echo "--- $name FAILED in $((SECONDS - start)) s"
    tail -40 "$log"
  fi
}

eco_patches=$(ls eco/*.patch 2>/dev/null)

simulations() {
  step lock signoff lock
  step model python3 -m pytest -q model
  step bench-gce_tile signoff run signoff/gce_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out "$BUILD/signoff/ci_gce_tile"
  step bench-gce_top signoff run signoff/gce_top.toml --only lock,design,bench,coverage,mutants -j 4 --out "$BUILD/signoff/ci_gce_top"

  # The monitor of the result pins, with the bench
  step check-result-pins make check-result-pins

  # A functional ECO in eco/: the patched copy's model and bench; the top's
  # own mutants run on the base above
  if [ -n "$eco_patches" ]; then
    step model-eco python3 -m pytest -q "$BUILD/eco/src/model"
    step bench-gce_top_eco signoff run signoff/gce_top_eco.toml --only lock,design,bench -j 4 --out "$BUILD/signoff/ci_gce_top_eco"
  fi
}


# Mutants of the REMAINING read path and of the DROPPED register and its
# read term against the bench, and the assertions on the clock gates with
# the bench
own_simulations() {
  step remaining-mutants scripts/remaining_mutants.sh .
  step dropped-mutants make check-dropped-mutants
  step check-gating make check-gating
}

# The patched copy first, which every group reads
if [ -n "$eco_patches" ]; then
  step eco-src make eco-src eco-design
fi

# The simulations in the background, the flow here
simulations > "$BUILD/ci/simulations.out" 2>&1 &
simulations_pid=$!
own_simulations > "$BUILD/ci/own_simulations.out" 2>&1 &
own_simulations_pid=$!

# The flow at full size, the tile first since the top places its views
step flow-gce_tile make tile-gds tile-views
step flow-gce_top make top-gds
step flow-gce_top_3x4 make top3x4-gds
if [ -n "$eco_patches" ]; then
  step flow-gce_top_eco make eco-gds
fi
step gate-gce_tile scripts/flow_gate.sh gce_tile
step gate-gce_top scripts/flow_gate.sh gce_top
step gate-gce_top_3x4 scripts/flow_gate.sh gce_top_3x4
if [ -n "$eco_patches" ]; then
  step gate-gce_top_eco scripts/flow_gate.sh gce_top_eco
fi
step gate-fault bash -c '! BUILD=tests/cases/flow_gate scripts/flow_gate.sh gce_bad'

# Constraints and taps of each placed level
step early-gce_tile signoff run signoff/gce_tile.toml --early "$BUILD/gce_tile/9_detail_place.def"
step early-gce_top signoff run signoff/gce_top.toml --early "$BUILD/gce_top/9_detail_place.def"
step early-gce_top_3x4 signoff run signoff/gce_top_3x4.toml --early "$BUILD/gce_top_3x4/9_detail_place.def"

# Hand-off views of every level
step handoff make handoff

# The project's own checks on the routed databases
own_checks="check-handoff check-floorplan tile-slice-check-final top-slice-check-final tile-vt-check-final top-vt-check-final
  check-latency check-scan check-reset check-flat check-eq check-hold-buffers check-spares
  check-handoff-3x4 check-floorplan-3x4 top3x4-slice-check-final top3x4-vt-check-final check-latency-3x4 check-scan-3x4
  check-flat-3x4"
if [ -n "$eco_patches" ]; then
  own_checks="$own_checks check-handoff-eco top-eco-slice-check-final top-eco-vt-check-final
    check-latency-eco check-scan-eco check-reset-eco check-flat-eco check-eq-eco check-spares-eco check-masks"
fi
for check in $own_checks; do
  step "$check" make "$check" CHECK_STAGE=final
done

wait "$simulations_pid"
wait "$own_simulations_pid"
echo
echo "=== simulation group"
cat "$BUILD/ci/simulations.out"
echo
echo "=== own simulation group"
cat "$BUILD/ci/own_simulations.out"

passed=$(grep -c '^passed ' "$results")
failed=$(grep -c '^failed ' "$results")
listed_misses=$(sed -n 's/^listed //p' "$results" | tr '\n' ' ')
failures=$(sed -n 's/^failed //p' "$results" | tr '\n' ' ')
echo
if [ -n "$listed_misses" ]; then
  echo "listed misses (signoff/pending): $listed_misses"
fi
if [ -n "$failures" ]; then
  echo "failures: $failures"
fi
echo "ci: $passed passed, $failed failed in $SECONDS s"
[ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
