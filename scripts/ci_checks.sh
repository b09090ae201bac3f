#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci_checks.sh   Checks run on every landing
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" >"$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log"
  fi
}

# Every build result that the sign-off configurations name has a rule
# (a dry run from the empty build folder), and a name without one stops
step signoff-inputs make -n signoff-inputs
step signoff-inputs-fail-case make signoff-inputs-fail-case

# Sign-off function checks, and the bench at the grade's clock
for level in adu_chan adu_top; do
  step "signoff-$level" signoff run "signoff/$level.toml" -j "$threads" \
    --only lock,design,bench,coverage,mutants --out "build/signoff/ci_$level"
  step "signoff-${level}_1250" signoff run "signoff/${level}_1250.toml" -j "$threads" \
    --only design,bench --out "build/signoff/ci_${level}_1250"
done

# The bench in four states and the reset check
step sim make sim
step sim-xcheck make sim-xcheck
step sim-xcheck-fail-case make sim-xcheck-fail-case
step sim-w2 make sim-w2
step sim-workload-fail-case make sim-workload-fail-case
step sim-w2-fail-case make sim-w2-fail-case
step sim-collision-fail-case make sim-collision-fail-case
step sim-refill-fail-case make sim-refill-fail-case
step sim-w2-open-row-fail-case make sim-w2-open-row-fail-case
step sim-bench-faults make sim-bench-faults
step sim-bench-faults-fail-case make sim-bench-faults-fail-case

# Approved cells, synthesis and placement at full size
step cells make cells
step check-selftest make check-selftest
step synth make synth THREADS="$threads"
step cell-report-synth make cell-report-synth
step sim-xcheck-netlist make sim-xcheck-netlist
step sim-xcheck-netlist-fail-case make sim-xcheck-netlist-fail-case
step place make place THREADS="$threads"
step cell-report-placed make cell-report-placed
step route make route gds THREADS="$threads"
step sim-xcheck-routed make sim-xcheck-routed
step views make views THREADS="$threads"
step sdc-selftest make sdc-selftest
step check-flow make check-flow
step cell-report-routed make cell-report-routed
step floorplan-check make check-floorplan
step floorplan-check-routed make check-floorplan-routed
step check-spares make check-spares
step check-spares-fail-case make check-spares-fail-case

# Equivalence of the flow's last netlists
step equiv make equiv THREADS="$threads"
step equiv-fail-case make equiv-fail-case THREADS="$threads"

# Scan shift through every chain and flat timing across the hierarchy
step scan-shift make scan-shift SCAN_NETLIST_adu_chan=build/layout/adu_chan/final.v \
  SCAN_NETLIST_adu_top=build/layout/adu_top/final.v
step scan-selftest make scan-selftest
step flat-timing make flat-timing
step flat-timing-1150 make flat-timing-1150
step flat-timing-shift make flat-timing-shift
step flat-selftest make flat-selftest
step flat-shift-selftest make flat-shift-selftest

# The set-wins rule of ADU_STATUS by equivalence
step set-wins make set-wins
step set-wins-fail-case make set-wins-fail-case

# The slave's open term, whose sign-off mutant survives, on its bus
step open-bus make open-bus
step open-bus-fail-case make open-bus-fail-case

# Constraints and taps on the placed databases
for level in adu_chan adu_top; do
  step "early-$level" signoff run "signoff/${level}_1250.toml" -j "$threads" \
    --early "build/layout/$level/placed.def" --out "build/signoff/early_$level"
done

echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
