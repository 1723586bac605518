#!/usr/bin/env bash
# Checks run on every landing

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
}

# Sign-off verdict: exit status 0 covers PASS, OPEN and PARTIAL
signoff_step() {
  signoff run signoff/maltese_c2c.toml "$@"
}

step "lock, design, bench, coverage and mutants" signoff_step --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
# The 1.06 GHz bin, the 1.10 GHz speed grade and the tall derivative's two bins name their bin's
# constraints and design description, which make writes
bins_design_step() {
  make bin-1g06 eco-constraints || return 1
  for config in maltese_c2c_1g06 maltese_c2c_1g10 maltese_c2c_tall maltese_c2c_tall_1g06; do
    signoff run signoff/$config.toml --only lock,design --out build/signoff/ci_${config}_design || return 1
  done
}

step "lock and design of the other four configurations" bins_design_step
step "own checks seen to fail on bad inputs" make check-slvt-fails check-outline-fails eco-check-caps-fails \
  check-retimed-fails bench-fails
step "flow through global placement, floorplan check, equivalence" make ci-flow
step "early sign-off on the placed layout" signoff_step --early build/flow/results/3_place.def
step "tall derivative: floorplan to placement, outline and floorplan checks, each seen to fail" \
  make FLOORPLAN=tall place check-outline check-outline-fails check-floorplan check-floorplan-fails

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
