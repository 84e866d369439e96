#!/usr/bin/env bash
# CI: sign-off function checks at both levels, the mutant proofs, the slice through placement,
# its equivalence with the RTL, early sign-off of both levels and the
# floorplan check. Every step runs; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

ci=build/ci
mkdir -p "$ci/logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=$ci/logs/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf 'pass  %-28s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL  %-28s %5d s\n' "$name" $((SECONDS - start))
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

flow() {
  make --no-print-directory BUILD=$ci "$@"
}

step model-self-test flow model-check
step mutant-proofs flow proofs
step bench-depth flow bench-depth
step signoff-top-function signoff run signoff/pce_top.toml --only lock,design,bench,mutants,coverage --out $ci/signoff_top -j 8
step signoff-slice-function signoff run signoff/pce_slice.toml --only lock,design,bench,mutants,coverage --out $ci/signoff_slice -j 8
step slice-placement flow slice-place
step slice-gates flow slice-ci-checks
step slice-floorplan flow slice-check
step slice-equivalence flow slice-equiv
step top-synthesis flow synth-top
step slice-early signoff run signoff/pce_slice.toml --early $ci/flow/slice/place.def --out $ci/signoff_slice_early
step top-early signoff run signoff/pce_top.toml --early $ci/flow/top/synth.v --out $ci/signoff_top_early

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
