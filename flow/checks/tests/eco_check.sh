#!/bin/bash
# Negative test of the ECO check on the final database of a results folder
# Every run reads the input through links in a folder of its own, so nothing is written to the input.
set -u -o pipefail

results=${1:?results folder of the final database}
stage=${ECO_OUTPUT:-6_final}
work=${ECO_CHECK_OUT:-build/checks/eco_check}
openroad="openroad -no_init -no_splash -exit -threads ${THREADS:-4}"
: "${SDC_FUNC:?}" "${SDC_FLOW_SHIFT:?}"
if [ ! -d "$results" ]; then
  echo "eco check test: no results folder $results"
  exit 1
fi
results=$(cd "$results" && pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -rf "$work/good" "$work/setup" "$work/hold" "$work/no_spef" "$work/no_odb"
mkdir -p "$work/good" "$work/setup" "$work/hold" "$work/no_spef" "$work/no_odb"
ln -s "$results/$stage.odb" "$work/good/$stage.odb"
ln -s "$results/$stage.spef" "$work/good/$stage.spef"
for name in setup hold no_odb; do
  ln -s "$results/$stage.spef" "$work/$name/$stage.spef"
done
ln -s "$results/$stage.odb" "$work/no_spef/$stage.odb"

# Run the check on one folder in one mode; the log is <folder>_<mode>.log
check() {
  local name=$1 mode=$2 sdc=$SDC_FUNC status start=$SECONDS
  [ "$mode" = shift ] && sdc=$SDC_FLOW_SHIFT
  RESULTS_DIR=$work/$name ECO_MODE=$mode ECO_OUTPUT=$stage SDC_FILE=$sdc \
    $openroad flow/scripts/eco_check.tcl > "$work/${name}_$mode.log" 2>&1
  status=$?
  echo "eco check test: $name $mode exit $status after $((SECONDS - start)) s"
  # The check report must hold the lines the check printed
  if ! grep "^ECO check: " "$work/${name}_$mode.log" | diff -q - "$work/$name/reports/${stage}_${mode}_check.txt" > /dev/null; then
    echo "eco check test: the check report of $name $mode differs from the printed lines or is missing"
    tail -20 "$work/${name}_$mode.log"
    exit 1
  fi
  return $status
}

# Expect a failure whose verdict names the item
expect_failure() {
  local name=$1 item=$2 line
  if check "$name" func; then
    echo "eco check test: the check passed the $name case"
    grep "^ECO check: " "$work/${name}_func.log"
    exit 1
  fi
  line=$(grep "^ECO check: func mode FAILED: .*$item" "$work/${name}_func.log") || true
  if [ -z "$line" ]; then
    echo "eco check test: the $name case did not fail on $item"
    grep "^ECO check: " "$work/${name}_func.log" || tail -20 "$work/${name}_func.log"
    exit 1
  fi
  echo "  caught: $line"
}

# Expect both modes to pass on the undamaged database, with every figure printed
for mode in func shift; do
  if ! check good $mode; then
    grep "^ECO check: " "$work/good_$mode.log" || tail -20 "$work/good_$mode.log"
    echo "eco check test: the check does not pass the undamaged database in $mode mode"
    exit 1
  fi
  for corner in slow fast; do
    for item in setup hold slew capacitance; do
      if ! grep -q "^ECO check: $mode $corner $item [-+0-9]" "$work/good_$mode.log"; then
        echo "eco check test: no $corner $item figure in $mode mode"
        exit 1
      fi
    done
  done
  if ! grep -q "^ECO check: $mode mode passed$" "$work/good_$mode.log"; then
    echo "eco check test: no verdict in $mode mode"
    exit 1
  fi
  grep "^ECO check: " "$work/good_$mode.log" | sed 's/^/  /'
done

# Slow the worst setup path in one copy and delay a capture clock in another
echo "eco check test: damaging two copies"
start=$SECONDS
if ! RESULTS_DIR=$work/good ECO_OUTPUT=$stage SDC_FILE=$SDC_FUNC SETUP_ODB=$work/setup/$stage.odb \
  HOLD_ODB=$work/hold/$stage.odb $openroad flow/checks/tests/eco_check_damage.tcl > "$work/damage.log" 2>&1; then
  tail -20 "$work/damage.log"
  echo "eco check test: the damage failed"
  exit 1
fi
echo "eco check test: damage done after $((SECONDS - start)) s"
grep -E "^(setup|hold) damage:" "$work/damage.log" | sed 's/^/  /'

expect_failure setup "slow setup -"
expect_failure hold "fast hold -"
rm -f "$work/setup/$stage.odb" "$work/hold/$stage.odb"

# Expect a missing SPEF and a missing database to fail
expect_failure no_spef "missing .*/$stage.spef"
expect_failure no_odb "missing .*/$stage.odb"
echo "eco check test: passed"
