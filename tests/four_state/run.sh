#!/bin/bash
# Four-state reset test of the RTL, a netlist or a database
set -euo pipefail
cd "$(dirname "$0")/../.."

source=${1:-build/bwf/1_synth.v}
case $source in
  rtl) name=rtl ;;
  *) name=$(basename "${source%.*}") ;;
esac
out=${FOUR_STATE_OUT:-build/checks/four_state}/$name
mkdir -p "$out"
rm -f "$out/run.log"
echo "four_state: $source, results in $out"

# Prepare the kit models
bash tests/four_state/models.sh "$out/models"

# Collect the design files
case $source in
  rtl)
    mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    ;;
  *.odb)
    test -f "$source" || { echo "four_state: no database $source"; echo "four_state: FAIL, nothing simulated"; exit 1; }
    NETLIST_ODB=$source NETLIST_OUT=$out/netlist.v \
      openroad -no_init -no_splash -exit -threads 3 tests/four_state/write_netlist.tcl > "$out/netlist.log" 2>&1 \
      || { tail -20 "$out/netlist.log"; echo "four_state: FAIL, no netlist written"; exit 1; }
    grep "^netlist:" "$out/netlist.log"
    design=("$out/netlist.v")
    ;;
  *)
    test -f "$source" || { echo "four_state: no netlist $source"; echo "four_state: FAIL, nothing simulated"; exit 1; }
    design=("$source")
    ;;
esac

# Compile
echo "four_state: compiling ${#design[@]} design files"
if ! iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
    tests/four_state/four_state_tb.sv "$out/models/cells.v" "$out/models/fakeram_256x64.v" "${design[@]}" \
    > "$out/compile.log" 2>&1; then
  grep -m 20 -i "error" "$out/compile.log" || tail -20 "$out/compile.log"
  echo "four_state: FAIL, the design did not compile"
  exit 1
fi

# Simulate
echo "four_state: simulating"
set +e
timeout "${FOUR_STATE_TIMEOUT:-3600}" vvp -n "$out/four_state.vvp" "${@:2}" 2>&1 \
  | tee "$out/run.log" | grep --line-buffered "^four_state:"
status=${PIPESTATUS[0]}
set -e
if [ "$status" -ne 0 ]; then
  tail -5 "$out/run.log"
  echo "four_state: FAIL, the simulation stopped with status $status"
  exit 1
fi
verdict=$(grep "^four_state: \(PASS\|FAIL\)" "$out/run.log" | tail -1)
if [[ $verdict != "four_state: PASS"* ]]; then
  [ -n "$verdict" ] || echo "four_state: FAIL, the simulation gave no verdict"
  exit 1
fi
