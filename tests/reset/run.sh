#!/bin/sh
# usage: tests/reset/run.sh [RTL folder] [verilator]
cd "$(dirname "$0")/../.." || exit 1
rtl=${1:-rtl}
simulator=${2:-sim}
out=${RESET_OUT:-build/reset/$(echo "$rtl" | tr / _)}
target=reset-check
[ "$simulator" = verilator ] && target=reset-check-verilator

status=0
for period in 1.111 1.0; do
  make --no-print-directory -f tools/reset_check.mk RESET_RTL="$rtl" RESET_OUT="$out" RESET_PERIOD=$period $target
  log=$out/${simulator}_$period.log
  grep -E '^(clk|pclk) ' "$log" 2>/dev/null
  grep -m 10 -i 'error' "$log" 2>/dev/null
  if [ "$(grep -x 'RESET CHECK PASS' "$log" 2>/dev/null)" != 'RESET CHECK PASS' ]; then
    echo "reset check failed at clk $period ns on $rtl, see $log"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "reset check FAIL on $rtl"
  exit 1
fi
echo "reset check PASS on $rtl"
