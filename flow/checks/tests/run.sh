#!/bin/bash
# Negative test of the floorplan check
set -u -o pipefail

good=${1:?placed database}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
openroad="openroad -no_init -no_splash -exit -threads 4"
floorplan=$(dirname "$good")/2_floorplan.odb

# Check the undamaged database first
echo "floorplan check test: undamaged $good"
PLACED_ODB=$good FLOORPLAN_ODB=$floorplan $openroad flow/checks/floorplan_check.tcl > "$work/good.log" 2>&1
for name in macro_row_south macro_row_north die_outline die_area; do
  if ! grep -q "^PASS $name:" "$work/good.log"; then
    echo "floorplan check test: $name does not pass on the undamaged database"
    grep "$name" "$work/good.log"
    exit 1
  fi
done

# Move a macro and turn another in a copy
echo "floorplan check test: damaging a copy"
if ! GOOD_ODB=$good BAD_ODB=$work/bad.odb $openroad flow/checks/tests/damage.tcl > "$work/damage.log" 2>&1; then
  cat "$work/damage.log"
  exit 1
fi
grep -E "^(moved|turned|grew)" "$work/damage.log"

# Expect the check to fail on both rows and to exit non-zero
if PLACED_ODB=$work/bad.odb FLOORPLAN_ODB=$floorplan $openroad flow/checks/floorplan_check.tcl > "$work/bad.log" 2>&1; then
  echo "floorplan check test: the check passed a damaged database"
  exit 1
fi
for name in macro_row_south macro_row_north macro_orientation die_outline die_area; do
  line=$(grep "^FAIL $name:" "$work/bad.log") || true
  if [ -z "$line" ]; then
    echo "floorplan check test: $name did not fail on the damaged database"
    exit 1
  fi
  echo "  caught: $line"
done
echo "floorplan check test: passed"
