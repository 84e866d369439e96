#!/usr/bin/env bash
# CI: sign-off function checks of release 1.0 and of the patched release 1.1 at both levels and
# of release 1.4's top, the 1.1 GHz grade's lock, design and bench checks and release 1.3's top
# bench, the mutant proofs, the slice through placement, its equivalence with the RTL, early
# sign-off of both levels of release 1.0, of the grade and of release 1.3 and of release 1.4's
# top, release 1.3's placed slice with its spare check, and the floorplan check. Every step
# runs; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

ci=build/ci
mkdir -p "$ci/logs"
passed=0
failed=0
failures=()

# The four function runs go side by side at four jobs each, which fills the
# machine's cores without oversubscribing them; eight each saved under a
# minute of about ten.
FUNCTION_JOBS=${FUNCTION_JOBS:-4}

report() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    printf 'pass  %-28s %5d s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL  %-28s %5d s\n' "$name" "$seconds"
    tail -n 25 "$ci/logs/$name.log" | sed 's/^/      /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS status=0
  "$@" > "$ci/logs/$name.log" 2>&1 || status=$?
  report "$name" "$status" $((SECONDS - start))
}

# steps side by side: start each, then collect them in the order started
started=()

start() {
  local name=$1
  shift
  (
    begin=$SECONDS
    status=0
    "$@" > "$ci/logs/$name.log" 2>&1 || status=$?
    echo "$status $((SECONDS - begin))" > "$ci/logs/$name.status"
  ) &
  started+=("$name")
}

collect() {
  local name status seconds
  wait
  for name in "${started[@]}"; do
    if read -r status seconds < "$ci/logs/$name.status"; then
      report "$name" "$status" "$seconds"
    else
      report "$name" 1 0
    fi
  done
  started=()
}

flow() {
  make --no-print-directory BUILD=$ci "$@"
}

function_checks() {
  local config=$1 out=$2
  signoff run "signoff/$config.toml" --only lock,design,bench,mutants,coverage --out "$ci/$out" -j "$FUNCTION_JOBS"
}

# The grade's function and release 1.3's are release 1.1's, whose mutants
# and coverage run above; their benches run at the grade's period, two jobs
# each beside them. Release 1.4 changes the top's RTL, so its top gets the
# whole function check.
grade_bench_checks() {
  local config=$1 out=$2
  signoff run "signoff/$config.toml" --only lock,design,bench --out "$ci/$out" -j 2
}

step model-self-test flow model-check
step mutant-proofs flow proofs
step bench-depth flow bench-depth

# The patched configurations name the copy under build/eco/src, so it is made there.
step eco-source make --no-print-directory eco-src
step r14-source make --no-print-directory r14-src

rm -f "$ci"/logs/*.status
start_time=$SECONDS
start signoff-top-function function_checks pce_top signoff_top
start signoff-slice-function function_checks pce_slice signoff_slice
start signoff-top-eco1-function function_checks pce_top_eco1 signoff_top_eco1
start signoff-slice-eco1-function function_checks pce_slice_eco1 signoff_slice_eco1
start signoff-top-1100-bench grade_bench_checks pce_top_1100 signoff_top_1100
start signoff-slice-1100-bench grade_bench_checks pce_slice_1100 signoff_slice_1100
start signoff-top-r13-bench grade_bench_checks pce_top_r13 signoff_top_r13
start signoff-top-r14-function function_checks pce_top_r14 signoff_top_r14
collect
printf '      function checks together: %d s\n' $((SECONDS - start_time))

step slice-placement flow slice-place
step slice-gates flow slice-ci-checks
step slice-floorplan flow slice-check
step slice-equivalence flow slice-equiv
step top-synthesis flow synth-top
step slice-early signoff run signoff/pce_slice.toml --early $ci/flow/slice/place.def --out $ci/signoff_slice_early
step top-early signoff run signoff/pce_top.toml --early $ci/flow/top/synth.v --out $ci/signoff_top_early
step grade-slice-placement flow grade-slice-place
step grade-top-synthesis flow $ci/grade/top/synth.v
step grade-slice-early signoff run signoff/pce_slice_1100.toml --early $ci/grade/slice/place.def --out $ci/signoff_slice_1100_early
step grade-top-early signoff run signoff/pce_top_1100.toml --early $ci/grade/top/synth.v --out $ci/signoff_top_1100_early
step r13-slice-placement flow r13-slice-place
step r13-slice-spares python3 scripts/check_spares.py $ci/r13/slice/place.def
step r13-slice-early signoff run signoff/pce_slice_r13.toml --early $ci/r13/slice/place.def --out $ci/signoff_slice_r13_early
step r13-top-synthesis flow $ci/r13/top/synth.v
step r13-top-early signoff run signoff/pce_top_r13.toml --early $ci/r13/top/synth.v --out $ci/signoff_top_r13_early
step r14-top-synthesis flow $ci/r14/synth.v
step r14-top-early signoff run signoff/pce_top_r14.toml --early $ci/r14/synth.v --out $ci/signoff_top_r14_early

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
