#!/bin/bash
# Negative test of the TX launch check
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${TX_LAUNCH_OUT:-build/checks/tx_launch}/negative
kit=${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/verilog
jobs=${JOBS:-2}
expected="lanes switched off the rising edge of tx_fclk"
mkdir -p "$out"

# Check the tools and kit files
for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "tx_launch test: FAIL, $tool not found"; exit 1; }
done
for model in fakeram_256x64.v stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  test -f "$kit/$model" || { echo "tx_launch test: FAIL, missing $kit/$model"; exit 1; }
done

# Read the RTL and bench files from the design description
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
timescale=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')
if [ "${#rtl[@]}" -eq 0 ] || [ "${#bench[@]}" -eq 0 ] || [ -z "$top" ]; then
  echo "tx_launch test: FAIL, design.json lists no RTL, bench or bench top"
  exit 1
fi

# Make run-time copies of the kit models, the LVT cells from their RVT models and the RAM with plain writes
echo "tx_launch test: preparing kit models in $out"
{
  awk '/^primitive altos_latch \(/,/^endprimitive/' "$kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  awk '/^module ICGx1_ASAP7_75t_R/,/^endmodule/' "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  awk '/^module BUFx4_ASAP7_75t_R/,/^endmodule/' "$kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
} | sed -e 's/_ASAP7_75t_R/_ASAP7_75t_L/g' \
        -e 's/^\(\s*\)wire delayed_ENA, delayed_SE, delayed_CLK;/&\n\1assign delayed_ENA = ENA;\n\1assign delayed_SE = SE;\n\1assign delayed_CLK = CLK;/' \
  > "$out/kit_cells.v"
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit/fakeram_256x64.v" > "$out/fakeram_256x64.v"
for pattern in "module ICGx1_ASAP7_75t_L" "module BUFx4_ASAP7_75t_L" "primitive altos_latch" "assign delayed_CLK = CLK;"; do
  grep -q "$pattern" "$out/kit_cells.v" || { echo "tx_launch test: FAIL, kit cell models lack '$pattern'"; exit 1; }
done
grep -q "mem\[addr_in\] <= wd_in;" "$out/fakeram_256x64.v" || { echo "tx_launch test: FAIL, the RAM model no longer has the expected write"; exit 1; }

# Copy the RTL and clock the lane registers of both groups on the falling edge
echo "tx_launch test: copying ${#rtl[@]} RTL files to $out/rtl, lane registers on the falling edge"
rm -rf "$out/rtl"
mkdir -p "$out/rtl"
damaged=()
for file in "${rtl[@]}"; do
  cp "$file" "$out/rtl/"
  damaged+=("$out/rtl/$(basename "$file")")
done
python3 - "$out/rtl/bwf_tx.v" <<'EOF' || exit 1
import re, sys
path = sys.argv[1]
text = open(path).read()
pattern = r"always @\(posedge clk\)(\s*begin\s*if \(reset\) begin\s*tx0_data_q <= )"
text, count = re.subn(pattern, r"always @(negedge clk)\1", text)
if count != 1:
    print(f"tx_launch test: FAIL, found {count} lane register blocks in {path}, expected 1")
    sys.exit(1)
open(path, "w").write(text)
EOF
grep -q "always @(negedge clk)" "$out/rtl/bwf_tx.v" || { echo "tx_launch test: FAIL, damage not applied"; exit 1; }

# Build the bench on the damaged copy
echo "tx_launch test: building in $out/obj, this takes about 20 minutes"
start=$SECONDS
rm -rf "$out/obj" "$out/run.log"
verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" --prefix Vbench --top-module "$top" -o bench -j "$jobs" \
  --x-initial unique --x-assign unique --output-split 4000 --output-split-cfuncs 500 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  "$out/kit_cells.v" "$out/fakeram_256x64.v" "${damaged[@]}" "${bench[@]}" > "$out/build.log" 2>&1 || {
  grep -m 20 "%Error" "$out/build.log" || tail -20 "$out/build.log"
  echo "tx_launch test: FAIL, build failed, see $out/build.log"
  exit 1
}
test -x "$out/obj/bench" || { echo "tx_launch test: FAIL, no bench binary in $out/obj"; exit 1; }
echo "tx_launch test: built in $((SECONDS - start)) s"

# Run the workload and expect the launch check to stop it
echo "tx_launch test: running +test=workload"
status=0
timeout 300 "$out/obj/bench" +test=workload > "$out/run.log" 2>&1 || status=$?
first=$(grep -m 1 "^BENCH FAIL" "$out/run.log" || true)
echo "tx_launch test: exit status $status, first failure: ${first:-none}"
if [ "$status" -eq 124 ]; then
  echo "tx_launch test: FAIL, the damaged bench timed out"
  exit 1
fi
if grep -q "^BENCH PASS" "$out/run.log"; then
  echo "tx_launch test: FAIL, the damaged copy passed the bench"
  exit 1
fi
if [[ $first != *"$expected"* ]]; then
  echo "tx_launch test: FAIL, the first failure is not '$expected', see $out/run.log"
  exit 1
fi
echo "tx_launch test: PASS"
