#!/bin/bash
# Scan shift test of a placed or routed database, or of a netlist
set -euo pipefail
cd "$(dirname "$0")/../.."

source=${1:-build/bwf/4_place.odb}
report=${2:-$(dirname "$source")/reports/scan_chains.txt}
name=$(basename "${source%.*}")
out=${SCAN_SHIFT_OUT:-build/checks/scan_shift}/$name
mkdir -p "$out"
rm -f "$out/response.txt"
echo "scan_shift: $source against $report, results in $out"
if [ ! -f "$source" ] || [ ! -f "$report" ]; then
  echo "scan_shift: FAIL, missing $( [ -f "$source" ] && echo "$report" || echo "$source")"
  exit 1
fi

# Write the netlist
case $source in
  *.odb)
    NETLIST_ODB=$source NETLIST_OUT=$out/netlist.v \
      openroad -no_init -no_splash -exit -threads 3 tests/four_state/write_netlist.tcl > "$out/netlist.log" 2>&1 \
      || { tail -20 "$out/netlist.log"; echo "scan_shift: FAIL, no netlist written"; exit 1; }
    grep "^netlist:" "$out/netlist.log"
    netlist=$out/netlist.v
    ;;
  *) netlist=$source ;;
esac

# Trace the chains and write the shift patterns
bash tests/four_state/models.sh "$out/models"
traced=0
python3 tests/scan_shift/scan_shift.py prepare "$netlist" --report "$report" \
  --chains "$out/chains.json" --stimulus "$out/stimulus.txt" || traced=$?
if [ ! -f "$out/chains.json" ]; then
  echo "scan_shift: FAIL, the chains could not be traced"
  exit 1
fi
cycles=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["cycles"])' "$out/chains.json")

# Compile
echo "scan_shift: compiling"
if ! iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
    tests/scan_shift/scan_shift_tb.sv "$out/models/cells.v" "$out/models/fakeram_256x64.v" "$netlist" \
    > "$out/compile.log" 2>&1; then
  grep -m 20 -i "error" "$out/compile.log" || tail -20 "$out/compile.log"
  echo "scan_shift: FAIL, the netlist did not compile"
  exit 1
fi

# Shift, with the RAM warnings about unknown addresses kept in the log
echo "scan_shift: simulating $cycles cycles"
set +e
timeout "${SCAN_SHIFT_TIMEOUT:-3600}" vvp -n "$out/scan_shift.vvp" +cycles="$cycles" \
  +stimulus="$out/stimulus.txt" +response="$out/response.txt" 2>&1 \
  | tee "$out/run.log" | grep --line-buffered "^scan_shift:"
status=${PIPESTATUS[0]}
set -e
if [ "$status" -ne 0 ] || ! grep -q "^scan_shift: response written" "$out/run.log"; then
  echo "scan_shift: FAIL, the simulation stopped without a response (status $status)"
  exit 1
fi

# Judge every chain
python3 tests/scan_shift/scan_shift.py judge --chains "$out/chains.json" \
  --stimulus "$out/stimulus.txt" --response "$out/response.txt" | tee "$out/verdict.txt"
verdict=$(tail -1 "$out/verdict.txt")
if [ "$traced" -ne 0 ] || [[ $verdict != "scan_shift: PASS"* ]]; then
  [[ $verdict == "scan_shift: FAIL"* ]] || echo "scan_shift: FAIL"
  exit 1
fi
