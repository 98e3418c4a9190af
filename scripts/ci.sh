#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : integration checks run on every landing
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS=${CI_JOBS:-4}
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$LOG_DIR/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s, $log)"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# Sign-off prints PARTIAL for a clean --only or --early run
signoff_step() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" "$@" -j "$JOBS" --out "$out" | tee "$out.log"
  tail -n 1 "$out.log" | grep -q '^SIGNOFF PARTIAL'
}

# Model and own checks
step model        python3 model/test_model.py
step cell-cases   make check-cells-cases

# Specification, bench and coverage; the corners need the derived Liberty.
# The mutation check runs every extra bench run for each mutant, about an
# hour, so it is left to the whole sign-off.
mkdir -p build/signoff
step lib          make lib
step signoff-function signoff_step signoff/pme.toml build/signoff/ci --only lock,design,bench,coverage
step bench-lanes  make bench-lanes
step e6           make check-e6 check-e6-cases

# Flow through global placement
step flow         make ci-flow
step equiv-placed make equiv-placed
step cells-placed make check-cells

# Constraints and taps on the placed design
step signoff-early signoff_step signoff/pme.toml build/signoff/ci-early --early build/layout/pme_placed.def

echo "ci: ${failures[*]:-no failure}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
