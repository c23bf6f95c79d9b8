#!/bin/bash
# Each landing: lock, design, bench, coverage and mutants in sign-off for
# both products, releases 1.4 and 2.1, the four-state and reset checks of
# their RTL, the mutants of the release 1.3 change, of the grade's bench runs
# and of the reset mends, and the layout's flow through detailed placement
# with the early sign-off on its DEF and the floorplan and scan check. The
# checks read the legalised placement, because global placement alone still
# lets cells overlap the keep-out. The two sign-offs of the RTL run side by
# side with half the threads each.
# Every step runs even when one before it failed, and the tally comes last.
set -u

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "ok: $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAILED: $name"
  fi
}

# steps side by side: each writes its own log, shown in turn once all end
side_by_side() {
  local names=() logs=() pids=()
  while [ $# -gt 0 ]; do
    local name=$1 command=$2
    shift 2
    local log
    log=$(mktemp)
    bash -c "$command" > "$log" 2>&1 &
    names+=("$name")
    logs+=("$log")
    pids+=($!)
  done
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    local status=$?
    echo "== ${names[$index]}"
    cat "${logs[$index]}"
    rm -f "${logs[$index]}"
    if [ $status -eq 0 ]; then
      passed=$((passed + 1))
      echo "ok: ${names[$index]}"
    else
      failed=$((failed + 1))
      failures+=("${names[$index]}")
      echo "FAILED: ${names[$index]}"
    fi
  done
}

threads=${FLOW_THREADS:-8}
share=$(( $(nproc) / 2 > 0 ? $(nproc) / 2 : 1 ))
grade_placed_def=build/grade/flow/results/asap7/lvp/base/3_5_place_dp.def

step "release 1.3 sources: patched RTL and testbench" \
  make --no-print-directory freeze-src
step "sources of releases 1.4 and 2.1: release 1.3 with the reset mends" \
  make --no-print-directory grade-src
side_by_side \
  "sign-off of release 1.4: lock, design, bench, coverage, mutants" \
  "signoff run signoff/lvp_900.toml --only lock,design,bench,coverage,mutants -j $share --out build/signoff-ci-900" \
  "sign-off of release 2.1: lock, design, bench, coverage, mutants" \
  "signoff run signoff/lvp_1g.toml --only lock,design,bench,coverage,mutants -j $share --out build/signoff-ci-grade"
step "four-state check of releases 1.4 and 2.1" \
  bash tests/xcheck/run.sh build/grade/src/rtl
step "reset check of releases 1.4 and 2.1" \
  bash tests/reset/run.sh build/grade/src/rtl
side_by_side \
  "mutants of the release 1.3 change" "make --no-print-directory freeze-mutants" \
  "mutants of the grade's bench runs" "make --no-print-directory grade-mutants"
# after the grade's mutants, since both renew the content stamp of the same sources
step "mutants of the reset mends" \
  make --no-print-directory reset-mutants
step "layout flow through placement" \
  make --no-print-directory grade-place FLOW_THREADS="$threads"
step "early sign-off of release 2.1 on the placed DEF" \
  signoff run signoff/lvp_1g.toml --early "$grade_placed_def" -j "$threads" --out build/signoff-early-grade
step "floorplan and scan check of the placed layout" \
  python3 scripts/check_floorplan.py --def "$grade_placed_def" --config flow/grade/config.mk --chains

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
