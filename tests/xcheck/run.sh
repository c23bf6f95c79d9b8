#!/bin/sh
# usage: tests/xcheck/run.sh [RTL folder]
cd "$(dirname "$0")/../.." || exit 1
rtl=${1:-rtl}
out=build/xcheck/$(echo "$rtl" | tr / _)

make --no-print-directory -f tools/xcheck.mk XCHECK_RTL="$rtl" XCHECK_OUT="$out" xcheck
status=$?
result=$(tail -n 1 "$out/xcheck.log" 2>/dev/null)
grep '^unknown ' "$out/xcheck.log" 2>/dev/null

if [ "$status" -ne 0 ] || [ "$result" != "XCHECK PASS" ]; then
  echo "four-state check failed on $rtl, see $out/xcheck.log"
  exit 1
fi
echo "four-state check passed on $rtl"
