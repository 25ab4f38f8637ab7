#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=build/ci
LOGS=$OUT/logs
RESULTS=$OUT/results.txt
SIGNOFF_CONFIG=signoff/amur_acq_compact.toml
PLACED_DEF=build/place/amur_acq.def
rm -rf "$LOGS" "$RESULTS"
mkdir -p "$LOGS"
: > "$RESULTS"

# THREADS
# Thirteen at most, within the machine's 15 cores: eight for the sign-off
# command's function checks, whose mutants decide CI's time, four for the
# flow and one for the model and unit benches. Every count is fixed here and
# none follows the machine's core count.
FUNCTION_JOBS=8
FLOW_THREADS=4
BENCH_JOBS=1

# STEPS
record() {
  printf '%s %s %d\n' "$1" "$2" "$3" >> "$RESULTS"
  printf '%-4s  %-18s %5d s\n' "$2" "$1" "$3"
}

run_step() {
  local name=$1
  shift
  local start=$SECONDS
  local status=0
  "$@" > "$LOGS/$name.log" 2>&1 < /dev/null || status=$?
  if [ "$status" -eq 0 ]; then
    record "$name" PASS $((SECONDS - start))
  else
    echo "exit status $status" >> "$LOGS/$name.log"
    record "$name" FAIL $((SECONDS - start))
  fi
  return "$status"
}

skip_step() {
  echo "not run, because step $2 failed" > "$LOGS/$1.log"
  record "$1" FAIL 0
}

bank_mapping() {
  python3 scripts/bank_map_check.py || return 1
  echo "with a conflicting mapping:"
  local status=0
  python3 scripts/bank_map_check.py --bad-mapping || status=$?
  if [ "$status" -ne 1 ]; then
    echo "the bank check did not fail on a conflicting mapping (exit $status)"
    return 1
  fi
  echo "the bank check fails on a conflicting mapping, as it must"
}

# LANES
function_lane() {
  run_step function-checks signoff run "$SIGNOFF_CONFIG" --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-function -j "$FUNCTION_JOBS"
}

# The top-level testbench's bad sources need no layout, so they run after
# the flow's steps whether or not placement passed.
flow_lane() {
  placed_steps
  run_step bench-bad-sources python3 tests/bench/bad_sources.py --build "$OUT/bench-bad" --jobs "$FLOW_THREADS"
}

placed_steps() {
  if ! run_step place make -j 1 THREADS="$FLOW_THREADS" synth place; then
    for step in floorplan equivalence early-signoff floorplan-faults scan-chains scan-faults spares spare-faults; do
      skip_step "$step" place
    done
    return
  fi
  run_step floorplan python3 scripts/check_floorplan.py "$PLACED_DEF" --scan
  run_step equivalence make -j 1 THREADS="$FLOW_THREADS" equivalence-place
  run_step early-signoff signoff run "$SIGNOFF_CONFIG" --early "$PLACED_DEF" --out build/signoff/ci-early \
    -j "$FLOW_THREADS"
  run_step floorplan-faults python3 tests/floorplan/bad_inputs.py "$PLACED_DEF"
  if run_step scan-chains make -j 1 scan-chains; then
    run_step scan-faults python3 tests/scan/bad_chains.py "$PLACED_DEF"
  else
    skip_step scan-faults scan-chains
  fi
  local spares=(python3 scripts/check_spares.py --placed --def "$PLACED_DEF" --spares build/floorplan/spares.json
    --clocks build/place/spare_clocks.txt)
  run_step spares "${spares[@]}"
  run_step spare-faults "${spares[@]}" --bad "$OUT/spares-bad"
}

# The model and the vector generators use NumPy, whose math library would
# otherwise start a thread on every core.
bench_lane() {
  export OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1
  run_step model-tests python3 -m pytest -q -p no:cacheprovider tests/model
  run_step bank-mapping bank_mapping
  run_step unit-benches python3 tests/unit/run_units.py --build "$OUT/unit" --jobs "$BENCH_JOBS"
  run_step unit-bad-inputs python3 tests/unit/run_units.py --bad --build "$OUT/unit-bad" --jobs "$BENCH_JOBS"
  run_step internal-bench python3 tests/internal/run_internal.py --build "$OUT/internal" --jobs "$BENCH_JOBS"
  run_step internal-bad-inputs python3 tests/internal/run_internal.py --bad --build "$OUT/internal-bad" \
    --jobs "$BENCH_JOBS"
  run_step mbist-restart make -j 1 mbist-restart
  run_step mbist-restart-bad make -j 1 mbist-restart-bad
}

echo "function checks, flow and benches run side by side; each step logs to $LOGS/STEP.log"
start=$SECONDS
function_lane &
flow_lane &
bench_lane &
wait

# SUMMARY
STEPS="function-checks place floorplan equivalence early-signoff floorplan-faults scan-chains scan-faults
  spares spare-faults bench-bad-sources
  model-tests bank-mapping unit-benches unit-bad-inputs internal-bench internal-bad-inputs mbist-restart
  mbist-restart-bad"
echo
echo "step                seconds  result"
passed=0
failed=()
for name in $STEPS; do
  read -r verdict seconds < <(awk -v name="$name" '$1 == name { print $2, $3 }' "$RESULTS")
  if [ -z "${verdict:-}" ]; then
    echo "step $name ended without a result" >> "$LOGS/$name.log"
    verdict=FAIL
    seconds=0
  fi
  printf '%-18s %8d  %s\n' "$name" "$seconds" "$verdict"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed+=("$name")
  fi
  unset verdict seconds
done
echo "wall time $((SECONDS - start)) s"

for name in "${failed[@]}"; do
  echo
  echo "CI step $name failed. The end of $LOGS/$name.log:"
  tail -n 40 "$LOGS/$name.log"
done

echo
echo "$passed passed, ${#failed[@]} failed"
[ "${#failed[@]}" -eq 0 ]
