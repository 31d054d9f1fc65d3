#!/bin/bash
# Negative test of the four-state reset test
set -uo pipefail
cd "$(dirname "$0")/../.."

good=${1:-build/bwf/1_synth.v}
work=${FOUR_STATE_OUT:-build/checks/four_state}/negative
mkdir -p "$work"
export FOUR_STATE_OUT=$work
if [ ! -f "$good" ]; then
  echo "four_state test: FAIL, no netlist $good"
  exit 1
fi
cp "$good" "$work/good.v"

# Open the D input of the tx0_frame register, and of the last core reset synchronizer stage
echo "four_state test: damaging two copies of $good"
python3 tests/four_state/doctor.py "$work/good.v" "$work/frame_open.v" tx0_frame || exit 1
python3 tests/four_state/doctor.py "$work/good.v" "$work/reset_open.v" 'core_reset_sync.release_n$' || exit 1

# Simulate the three netlists side by side
# The resets are held for 40 ns here, long enough for the undamaged netlist to pass, so that each
# failure comes from its damage alone.
echo "four_state test: simulating the undamaged netlist and both damaged copies, resets low for 40 ns"
pids=()
for name in good frame_open reset_open; do
  bash tests/four_state/run.sh "$work/$name.v" +reset_low=40 > "$work/$name.log" 2>&1 &
  pids+=($!)
done
statuses=()
for pid in "${pids[@]}"; do
  wait "$pid"
  statuses+=($?)
done

# Expect the undamaged netlist to pass, and each damaged copy to fail on the output behind its damage
failed=0
check() {
  local name=$1 status=$2 output=$3
  local verdict
  verdict=$(grep "^four_state: \(PASS\|FAIL\)" "$work/$name.log" | tail -1)
  echo "four_state test: $name: ${verdict:-no verdict}"
  if [ -z "$verdict" ]; then
    tail -5 "$work/$name.log"
    failed=1
    return
  fi
  if [ "$name" = good ]; then
    if [ "$status" -ne 0 ] || [[ $verdict != "four_state: PASS"* ]]; then
      echo "four_state test: the undamaged netlist does not pass"
      failed=1
    fi
    return
  fi
  line=$(grep "^four_state: control $output *unknown" "$work/$name.log") || true
  if [ "$status" -eq 0 ] || [[ $verdict != "four_state: FAIL"* ]] || [ -z "$line" ]; then
    echo "four_state test: the $name damage was not caught on $output"
    failed=1
  else
    echo "  caught: $line"
  fi
}
check good "${statuses[0]}" ""
check frame_open "${statuses[1]}" tx0_frame
check reset_open "${statuses[2]}" s_axis_tready
if [ $failed -ne 0 ]; then
  echo "four_state test: FAIL, logs in $work"
  exit 1
fi
echo "four_state test: PASS"
