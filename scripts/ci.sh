#!/usr/bin/env bash
# Every step runs. The steps fall into three groups that run side by side,
# each in turn, and the last line counts the steps of all three.
set -u
cd "$(dirname "$0")/.."

results=build/ci/results
rm -rf "$results"
mkdir -p "$results"

step() {
  local group=$1
  local name=$2
  shift 2
  local log=$results/$group.log
  echo "== $name: $*" >> "$log"
  if "$@" >> "$log" 2>&1; then
    echo "PASS $name" >> "$log"
    echo "$name" >> "$results/passed"
  else
    echo "FAIL $name" >> "$log"
    echo "$name" >> "$results/failed"
  fi
}

# mutants take the longest, so they start at once
mutants() {
  step mutants mutants signoff run signoff/rxe_top.toml --only mutants -j 8 --out build/ci/mutants
}

# lock, design description, bench and coverage on the RTL
function_checks() {
  step function bench signoff run signoff/rxe_top.toml --only lock,design,bench --out build/ci/bench
  step function coverage signoff run signoff/rxe_top.toml --only coverage -j 4 --out build/ci/coverage
}

# own tests, then the engine flow through placement with its proofs and
# constraint checks
flow_checks() {
  step flow model-selftest make model-selftest
  step flow six-engines make test-six-engines
  step flow short-edge-cases make test-short-edges
  step flow four-state make xcheck
  step flow synthesis make synth
  step flow engine-placement make engine
  step flow equivalence make equiv
  step flow early-engine signoff run signoff/rxe_engine.toml --early build/engine/10_detail_place.def --out build/ci/early_engine
  step flow early-top signoff run signoff/rxe_top.toml --early build/synth/rxe_top/netlist.v --out build/ci/early_top
  step flow floorplan make check-floorplan-engine
}

mutants &
function_checks &
flow_checks &
wait

for group in function flow mutants; do
  cat "$results/$group.log"
done
# a group that stopped short leaves steps uncounted, which fails the run
expected=13
passed=$(cat "$results/passed" 2>/dev/null | wc -l)
failed=$(cat "$results/failed" 2>/dev/null | wc -l)
[ "$failed" -gt 0 ] && echo "failed steps: $(tr '\n' ' ' < "$results/failed")"
[ $((passed + failed)) -ne "$expected" ] && echo "ran $((passed + failed)) of $expected steps"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$expected" ]
