#!/bin/bash
# Kit cell models for gate-level simulation
set -euo pipefail

out=${1:?output folder}
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$out"

# Make LVT and SLVT copies of the RVT models
# The specify blocks are dropped, since Icarus cannot parse some of them. Their timing checks were
# the only drivers of the delayed_* wires, so each delayed wire is assigned from its pin. Every flop
# output gets 1 ps of clock to output, so that a zero-delay clock tree or clock gate in front of a
# capturing flop never races its data.
echo "models: writing $out/cells.v"
for flavor in L SL; do
  for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
    model=$kit/stdcell/asap7sc7p5t_$group.v
    test -f "$model" || { echo "models: missing $model"; exit 1; }
    awk -v flavor="$flavor" '
      { gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" flavor) }
      /^[ \t]*specify/, /^[ \t]*endspecify/ { next }
      /`timescale/ { print "`timescale 1ns/1ps"; next }
      /^[ \t]*buf \(QN?, int_fwire_IQN?\);/ { sub(/buf \(/, "buf #(0.001) ("); print; next }
      /^[ \t]*wire delayed_/ && !/__bar/ {
        print
        line = $0
        gsub(/[ \t]*wire[ \t]*|;/, "", line)
        count = split(line, names, ",")
        for (i = 1; i <= count; i++) {
          name = names[i]
          gsub(/[ \t]/, "", name)
          pin = name
          sub(/^delayed_/, "", pin)
          print "\tassign " name " = " pin ";"
        }
        next
      }
      { print }
    ' "$model"
  done
done > "$out/cells.v"

# Confirm that every delayed wire and flop output was handled
declared=$(grep "^[[:space:]]*wire delayed_" "$out/cells.v" | grep -v __bar | tr ',' '\n' | grep -c delayed_ || true)
assigned=$(grep -c "^[[:space:]]*assign delayed_[A-Z]* = [A-Z]*;" "$out/cells.v" || true)
clocked=$(grep -c "buf #(0.001) (QN\?, int_fwire_IQN\?);" "$out/cells.v" || true)
plain=$(grep -c "^[[:space:]]*buf (QN\?, int_fwire_IQN\?);" "$out/cells.v" || true)
echo "models: $assigned of $declared delayed wires assigned, $clocked flop outputs delayed"
if [ "$declared" -eq 0 ] || [ "$assigned" -ne "$declared" ] || [ "$clocked" -eq 0 ] || [ "$plain" -ne 0 ]; then
  echo "models: the kit models no longer match the expected form"
  exit 1
fi

# Make the RAM write plainly instead of ORing into the word
echo "models: writing $out/fakeram_256x64.v"
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
  "$kit/fakeram_256x64.v" > "$out/fakeram_256x64.v"
if ! grep -q "mem\[addr_in\] <= wd_in;" "$out/fakeram_256x64.v"; then
  echo "models: the RAM model no longer has the expected write"
  exit 1
fi
