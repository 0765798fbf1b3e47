#!/usr/bin/env bash
# every step runs, and the last line counts them
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name"
  fi
}

# function: lock, design description, bench and coverage on the RTL
step bench signoff run signoff/rxe_top.toml --only lock,design,bench --out build/ci/bench
step coverage signoff run signoff/rxe_top.toml --only coverage -j 8 --out build/ci/coverage
step mutants signoff run signoff/rxe_top.toml --only mutants -j 8 --out build/ci/mutants
step model-selftest make model-selftest
step six-engines make test-six-engines
step four-state make xcheck

# engine flow through placement, then its proofs and constraint checks
step synthesis make synth
step engine-placement make engine
step equivalence make equiv
step early-engine signoff run signoff/rxe_engine.toml --early build/engine/10_detail_place.def --out build/ci/early_engine
step early-top signoff run signoff/rxe_top.toml --early build/synth/rxe_top/netlist.v --out build/ci/early_top
step floorplan make check-floorplan-engine

[ -n "$failures" ] && echo "failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
