#!/usr/bin/env bash
# Checks of every landing: model, bank mapping, bench with mutants, flow through placement, equivalence, early sign-off, floorplan and scan.
set -euo pipefail
cd "$(dirname "$0")/.."
THREADS="${THREADS:-4}"
OUT=build/ci
mkdir -p "$OUT"

step() { echo; echo "== $*"; }

step "model tests"
python3 -m pytest -q tests/model

step "bank mapping"
python3 scripts/bank_map_check.py
if python3 scripts/bank_map_check.py --bad-mapping > "$OUT/bank_bad.log" 2>&1; then
  echo "the bank check passed a conflicting mapping"
  exit 1
fi
echo "the bank check fails on a conflicting mapping, as it must"

step "unit benches"
python3 tests/unit/run_units.py --build "$OUT/unit"

step "sign-off: lock, design, bench, coverage, mutants"
signoff run signoff/amur_acq.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j "$THREADS"

step "flow through placement"
make ci-place

step "sign-off: early, on the placed design"
signoff run signoff/amur_acq.toml --early build/place/amur_acq.def --out build/signoff/ci-early -j "$THREADS"

step "floorplan and scan of the placed design"
python3 scripts/check_floorplan.py build/place/amur_acq.def --scan
python3 tests/floorplan/bad_inputs.py build/place/amur_acq.def
make scan-chains
