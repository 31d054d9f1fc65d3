#!/bin/bash
# Negative test of the clock and TX skew reports
set -u -o pipefail

good=${1:?routed database}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
openroad="openroad -no_init -no_splash -exit -threads ${THREADS:-8}"

# Expect the clock report to fail on a skew budget of 1 ps
echo "skew report test: clock report with a skew budget of 1 ps"
if REPORT_ODB=$good CORNER=slow CLOCK_SKEW_MAX_PS=1 $openroad flow/checks/clock_report.tcl > "$work/clock.log" 2>&1; then
  echo "skew report test: the clock report passed a skew budget of 1 ps"
  exit 1
fi
line=$(grep "^FAIL: clock_report" "$work/clock.log") || true
if [ -z "$line" ]; then
  echo "skew report test: the clock report stopped without a verdict"
  tail -20 "$work/clock.log"
  exit 1
fi
echo "  caught: $line"

# Slow one forwarded clock chain in a copy
echo "skew report test: slowing the tx_fclk0 chain in a copy"
if ! GOOD_ODB=$good BAD_ODB=$work/bad.odb $openroad flow/checks/tests/skew_damage.tcl > "$work/damage.log" 2>&1; then
  tail -20 "$work/damage.log"
  exit 1
fi
grep "^slowed" "$work/damage.log"

# Expect the TX report to fail on group 0 and to exit non-zero
if REPORT_ODB=$work/bad.odb CORNER=slow $openroad flow/checks/tx_skew_report.tcl > "$work/tx.log" 2>&1; then
  echo "skew report test: the TX report passed a delayed forwarded clock"
  exit 1
fi
failed=$(grep -c "^tx0_.* FAIL$" "$work/tx.log") || true
line=$(grep "^FAIL: tx_skew_report" "$work/tx.log") || true
if [ -z "$line" ] || [ "$failed" -eq 0 ]; then
  echo "skew report test: the TX report did not fail the group 0 lanes"
  tail -20 "$work/tx.log"
  exit 1
fi
echo "  caught: $failed group 0 lanes, $line"
echo "skew report test: passed"
