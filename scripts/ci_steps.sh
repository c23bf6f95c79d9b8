#!/bin/bash
# Each landing: lock, design, bench, coverage and mutants in sign-off for
# releases 1.0, 1.1 and 1.3, the lock of release 1.2, the four-state checks,
# the mutants of the release 1.1 and 1.3 changes, the flow through global and
# detailed placement with its own checks, the equivalence of that netlist,
# the early sign-off on its DEF and the floorplan and scan check. The checks
# read the legalised placement, because global placement alone still lets
# cells overlap the keep-out. The three sign-offs of the RTL run side by side
# with a share of the threads each, as do the two mutant sets.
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
share=$(( $(nproc) / 3 > 0 ? $(nproc) / 3 : 1 ))
placed_def=build/flow/results/asap7/lvp/base/3_5_place_dp.def
placed_netlist=build/flow/results/asap7/lvp/base/3_5_place.v

step "release 1.1 sources: patched RTL and testbench" \
  make --no-print-directory stride-src
step "release 1.3 sources: patched RTL and testbench" \
  make --no-print-directory freeze-src
side_by_side \
  "sign-off: lock, design, bench, coverage, mutants" \
  "signoff run signoff/lvp.toml --only lock,design,bench,coverage,mutants -j $share --out build/signoff-ci" \
  "sign-off of release 1.1: lock, design, bench, coverage, mutants" \
  "signoff run signoff/lvp_eco.toml --only lock,design,bench,coverage,mutants -j $share --out build/signoff-ci-eco" \
  "sign-off of release 1.3: lock, design, bench, coverage, mutants" \
  "signoff run signoff/lvp_freeze.toml --only lock,design,bench,coverage,mutants -j $share --out build/signoff-ci-freeze"
step "four-state check of control outputs" \
  bash tests/xcheck/run.sh
step "four-state check of release 1.1" \
  bash tests/xcheck/run.sh build/stride/src/rtl
step "four-state check of release 1.3" \
  bash tests/xcheck/run.sh build/freeze/src/rtl
side_by_side \
  "mutants of the release 1.1 change" "make --no-print-directory stride-mutants" \
  "mutants of the release 1.3 change" "make --no-print-directory freeze-mutants"
step "sign-off of release 1.2: lock and configuration" \
  signoff run signoff/lvp_spare.toml --only lock -j "$threads" --out build/signoff-ci-spare
step "flow through placement" \
  make --no-print-directory 3_5_place_dp FLOW_THREADS="$threads"
step "equivalence of the placed netlist with the RTL" \
  make --no-print-directory equivalence EQ_NETLIST="$placed_netlist" FLOW_THREADS="$threads"
step "early sign-off on the placed DEF" \
  signoff run signoff/lvp.toml --early "$placed_def" -j "$threads" --out build/signoff-early
step "floorplan and scan check" \
  python3 scripts/check_floorplan.py --def "$placed_def" --config flow/config.mk --chains

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
