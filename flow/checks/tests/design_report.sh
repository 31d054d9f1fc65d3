#!/bin/bash
# Negative test of the design report
set -u -o pipefail

good=${1:-build/bwf/6_final.odb}
work=${DESIGN_REPORT_OUT:-build/checks/design_report}
mkdir -p "$work"
rm -f "$work/bad.odb"
openroad="openroad -no_init -no_splash -exit -threads ${THREADS:-3}"
export PLACE_DENSITY=${PLACE_DENSITY:-0.62}

# Expect every item to pass on the undamaged database
echo "design report test: undamaged $good"
if ! REPORT_ODB=$good $openroad flow/checks/design_report.tcl > "$work/good.log" 2>&1; then
  grep -E "^(PASS|FAIL)" "$work/good.log" || tail -20 "$work/good.log"
  echo "design report test: the report does not pass on the undamaged database"
  exit 1
fi
grep "^PASS" "$work/good.log"

# Expect the utilization item to fail on a budget of 5%
echo "design report test: utilization budget of 5%"
if REPORT_ODB=$good CELL_UTILIZATION_MAX=0.05 $openroad flow/checks/design_report.tcl > "$work/budget.log" 2>&1; then
  echo "design report test: the report passed a utilization budget of 5%"
  exit 1
fi
line=$(grep "^FAIL utilization:" "$work/budget.log") || true
if [ -z "$line" ]; then
  echo "design report test: utilization did not fail on a budget of 5%"
  tail -20 "$work/budget.log"
  exit 1
fi
echo "  caught: $line"

# Move cells to SLVT and drop half the M7 bands in a copy
echo "design report test: damaging a copy"
if ! GOOD_ODB=$good BAD_ODB=$work/bad.odb $openroad flow/checks/tests/design_report_damage.tcl > "$work/damage.log" 2>&1; then
  tail -20 "$work/damage.log"
  exit 1
fi
grep -E "^(swapped|removed)" "$work/damage.log"

# Expect both items to fail and the report to exit non-zero
if REPORT_ODB=$work/bad.odb $openroad flow/checks/design_report.tcl > "$work/bad.log" 2>&1; then
  echo "design report test: the report passed a damaged database"
  exit 1
fi
for name in slvt_share m7_reservation; do
  line=$(grep "^FAIL $name:" "$work/bad.log") || true
  if [ -z "$line" ]; then
    echo "design report test: $name did not fail on the damaged database"
    grep -E "^(PASS|FAIL)" "$work/bad.log"
    exit 1
  fi
  echo "  caught: $line"
done
rm -f "$work/bad.odb"

# Expect a missing database to fail
if REPORT_ODB=$work/missing.odb $openroad flow/checks/design_report.tcl > "$work/missing.log" 2>&1; then
  echo "design report test: the report passed a missing database"
  exit 1
fi
echo "  caught: $(grep -m 1 FAIL "$work/missing.log")"
echo "design report test: passed"
