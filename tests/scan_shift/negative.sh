#!/bin/bash
# Negative test of the scan shift test
set -uo pipefail
cd "$(dirname "$0")/../.."

good=${1:-build/bwf/4_place.odb}
report=${2:-$(dirname "$good")/reports/scan_chains.txt}
work=${SCAN_SHIFT_OUT:-build/checks/scan_shift}/negative
mkdir -p "$work"
export SCAN_SHIFT_OUT=$work

# Write the undamaged netlist
echo "scan_shift test: writing the netlist of $good"
if ! NETLIST_ODB=$good NETLIST_OUT=$work/good.v \
    openroad -no_init -no_splash -exit -threads 3 tests/four_state/write_netlist.tcl > "$work/netlist.log" 2>&1; then
  tail -20 "$work/netlist.log"
  echo "scan_shift test: FAIL, no netlist written"
  exit 1
fi

# Damage four copies
for damage in swap enable cut spare; do
  if ! python3 tests/scan_shift/doctor.py "$work/good.v" $damage "$work/$damage.v"; then
    echo "scan_shift test: FAIL, the $damage damage could not be made"
    exit 1
  fi
done

# Shift the undamaged and the damaged netlists, four at a time
echo "scan_shift test: shifting the undamaged netlist and four damaged copies"
names=(good swap enable cut spare)
pids=()
statuses=()
for index in "${!names[@]}"; do
  if [ "$index" -ge 4 ]; then
    wait "${pids[index - 4]}"
    statuses[index - 4]=$?
  fi
  bash tests/scan_shift/run.sh "$work/${names[index]}.v" "$report" > "$work/${names[index]}.log" 2>&1 &
  pids[index]=$!
done
for index in "${!pids[@]}"; do
  if [ -z "${statuses[index]:-}" ]; then
    wait "${pids[index]}"
    statuses[index]=$?
  fi
done

# Expect the undamaged netlist to pass, and each damage to fail on its own chains
failed=0
expect() {
  local name=$1 status=$2
  shift 2
  local verdict
  verdict=$(grep "^scan_shift: \(PASS\|FAIL\)" "$work/$name.log" | tail -1)
  echo "scan_shift test: $name: $verdict"
  if [ "$name" = good ]; then
    if [ "$status" -ne 0 ] || [[ $verdict != "scan_shift: PASS"* ]]; then
      echo "scan_shift test: the undamaged netlist does not pass"
      failed=1
    fi
    return
  fi
  if [ "$status" -eq 0 ] || [[ $verdict != "scan_shift: FAIL"* ]]; then
    echo "scan_shift test: the $name damage was not caught"
    failed=1
  fi
  for chain in "$@"; do
    line=$(grep -E "^scan_shift: +$chain +[a-z_]+ .* FAIL" "$work/$name.log") || true
    if [ -z "$line" ]; then
      echo "scan_shift test: chain $chain does not fail with the $name damage"
      failed=1
    else
      echo "  caught: $line"
    fi
  done
}
expect good "${statuses[0]}"
expect swap "${statuses[1]}" 2 5
expect enable "${statuses[2]}" 7
expect cut "${statuses[3]}" 11
expect spare "${statuses[4]}"

# Expect the spare that drives a logic net to be named
line=$(grep "^scan_shift: on no chain: .*(spare with QN on " "$work/spare.log" | tail -1) || true
if [ -z "$line" ]; then
  echo "scan_shift test: the spare flop that drives a logic net is not reported on no chain"
  failed=1
else
  echo "  caught: $line"
fi
if [ $failed -ne 0 ]; then
  echo "scan_shift test: FAIL, logs in $work"
  exit 1
fi
echo "scan_shift test: PASS"
