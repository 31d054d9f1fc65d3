#!/bin/bash
# Strobe gap run of the testbench
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/checks/strobe_gap
kit=${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/verilog
mkdir -p "$out"

# Check the tools and kit files
for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "strobe_gap: FAIL, $tool not found"; exit 1; }
done
for model in fakeram_256x64.v stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  test -f "$kit/$model" || { echo "strobe_gap: FAIL, missing $kit/$model"; exit 1; }
done

# Read the RTL and bench files from the design description
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
timescale=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')
if [ "${#rtl[@]}" -eq 0 ] || [ "${#bench[@]}" -eq 0 ] || [ -z "$top" ]; then
  echo "strobe_gap: FAIL, design.json lists no RTL, bench or bench top"
  exit 1
fi
echo "strobe_gap: ${#rtl[@]} RTL files, bench ${bench[*]}, top $top, timescale $timescale"

# Make run-time copies of the kit models, the LVT cells from their RVT models and the RAM with plain writes
# The kit RAM ORs each write into the old word, which the banks and the codebook never expect.
echo "strobe_gap: preparing kit models in $out"
{
  awk '/^primitive altos_latch \(/,/^endprimitive/' "$kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  awk '/^module ICGx1_ASAP7_75t_R/,/^endmodule/' "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  awk '/^module BUFx4_ASAP7_75t_R/,/^endmodule/' "$kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
} | sed -e 's/_ASAP7_75t_R/_ASAP7_75t_L/g' \
        -e 's/^\(\s*\)wire delayed_ENA, delayed_SE, delayed_CLK;/&\n\1assign delayed_ENA = ENA;\n\1assign delayed_SE = SE;\n\1assign delayed_CLK = CLK;/' \
  > "$out/kit_cells.v"
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit/fakeram_256x64.v" > "$out/fakeram_256x64.v"
for pattern in "module ICGx1_ASAP7_75t_L" "module BUFx4_ASAP7_75t_L" "primitive altos_latch" "assign delayed_CLK = CLK;"; do
  grep -q "$pattern" "$out/kit_cells.v" || { echo "strobe_gap: FAIL, kit cell models lack '$pattern'"; exit 1; }
done
grep -q "mem\[addr_in\] <= wd_in;" "$out/fakeram_256x64.v" || { echo "strobe_gap: FAIL, the RAM model no longer has the expected write"; exit 1; }

# Build
echo "strobe_gap: building in $out/obj, this takes about 15 minutes"
start=$SECONDS
rm -rf "$out/obj" "$out/run.log"
verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" --prefix Vbench --top-module "$top" -o bench -j 4 \
  --x-initial unique --x-assign unique --output-split 4000 --output-split-cfuncs 500 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  "$out/kit_cells.v" "$out/fakeram_256x64.v" "${rtl[@]}" "${bench[@]}" > "$out/build.log" 2>&1 || {
  grep -m 20 "%Error" "$out/build.log" || tail -20 "$out/build.log"
  echo "strobe_gap: FAIL, build failed, see $out/build.log"
  exit 1
}
test -x "$out/obj/bench" || { echo "strobe_gap: FAIL, no bench binary in $out/obj"; exit 1; }
echo "strobe_gap: built in $((SECONDS - start)) s"

# Run from the repository root, where the bench reads tests/cases
echo "strobe_gap: running +test=strobe_gap"
status=0
timeout 600 "$out/obj/bench" +test=strobe_gap > "$out/run.log" 2>&1 || status=$?
grep -v "^- " "$out/run.log" || true

# Judge by the last line of the bench itself, after Verilator's closing report
last=$(grep -v "^- " "$out/run.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "strobe_gap: FAIL, exit status $status, last line '$last'"
  exit 1
fi
echo "strobe_gap: PASS"
