#!/bin/bash
# Build and run the three-column schedule test with Verilator
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/columns3
mkdir -p "$out"
kit=$FLOW_HOME/platforms/asap7/verilog

# Make run-time copies of the kit models: the LVT cells from their RVT models, the RAM with plain writes
echo "columns3: preparing kit models in $out"
{
  awk '/^primitive altos_latch \(/,/^endprimitive/' "$kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  awk '/^module ICGx1_ASAP7_75t_R/,/^endmodule/' "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  awk '/^module BUFx4_ASAP7_75t_R/,/^endmodule/' "$kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
} | sed -e 's/_ASAP7_75t_R/_ASAP7_75t_L/g' \
        -e 's/^\(\s*\)wire delayed_ENA, delayed_SE, delayed_CLK;/&\n\1assign delayed_ENA = ENA;\n\1assign delayed_SE = SE;\n\1assign delayed_CLK = CLK;/' \
  > "$out/kit_cells.v"
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit/fakeram_256x64.v" > "$out/fakeram_256x64.v"
grep -q "assign delayed_CLK = CLK;" "$out/kit_cells.v"
grep -q "mem\[addr_in\] <= wd_in;" "$out/fakeram_256x64.v"

# Build
echo "columns3: building"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module bwf_columns3_tb \
  tests/columns3/bwf_columns3_tb.sv rtl/*.v "$out/kit_cells.v" "$out/fakeram_256x64.v" \
  -Mdir "$out/obj" > "$out/build.log" 2>&1 || { grep -m 20 "%Error" "$out/build.log"; exit 1; }

# Run
echo "columns3: running"
"$out/obj/Vbwf_columns3_tb" | tee "$out/run.log" | grep "^columns3:"
grep -q "^columns3: PASS" "$out/run.log"
