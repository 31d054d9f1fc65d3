#!/bin/bash
# Negative test of the lane report
set -u -o pipefail

good=${1:?routed database}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
openroad="openroad -no_init -no_splash -exit -threads ${THREADS:-3}"

# Slow one forwarded clock chain in a copy
echo "lane report test: slowing the tx_fclk0 chain in a copy of $good"
if ! GOOD_ODB=$good BAD_ODB=$work/bad.odb $openroad flow/checks/tests/lane_damage.tcl > "$work/damage.log" 2>&1; then
  tail -20 "$work/damage.log"
  exit 1
fi
grep "^slowed" "$work/damage.log"

# Expect the report to fail on group 0 alone and still write its table
echo "lane report test: lane report of the copy at the slow corner"
if REPORT_ODB=$work/bad.odb CORNER=slow LANE_REPORT=$work/lanes.txt $openroad flow/checks/lane_report.tcl > "$work/lanes.log" 2>&1; then
  echo "lane report test: the report passed a delayed forwarded clock"
  exit 1
fi
if [ ! -s "$work/lanes.txt" ]; then
  echo "lane report test: the report wrote no table"
  tail -20 "$work/lanes.log"
  exit 1
fi
group0=$(grep -cE "^tx +tx_fclk0 .* FAIL$" "$work/lanes.txt") || true
group1=$(grep -cE "^tx +tx_fclk1 .* FAIL$" "$work/lanes.txt") || true
verdict=$(grep "^FAIL: lane_report slow" "$work/lanes.txt") || true
if [ -z "$verdict" ] || [ "$group0" -eq 0 ] || [ "$group1" -ne 0 ]; then
  echo "lane report test: the table does not fail group 0 alone ($group0 and $group1 lanes failed)"
  grep -E "^(summary|PASS|FAIL)" "$work/lanes.txt"
  exit 1
fi
echo "  caught: $group0 group 0 lanes, $verdict"
grep "^summary tx_fclk0" "$work/lanes.txt"
echo "lane report test: passed"
