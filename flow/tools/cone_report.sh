#!/bin/bash
# Setup slack of the APB register-write cone at placement, after the tree and at global route, SS only
# Usage: cone_report.sh RESULTS_DIR OUT_FILE, with the flow settings in the environment (make
# cone-report exports them). Each stage is an OpenROAD session of its own, one after the other, at
# 4 threads. The results folder is only read; the session logs go beside OUT_FILE.
set -u -o pipefail

results=${1:?results folder}
out=${2:?output file}
threads=4
timeout_s=${CONE_TIMEOUT_S:-3600}

# Stop when a flow setting is missing, because the sessions would then load other views or none
for var in DESIGN PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS LVT_LIBS SLVT_LIBS FAST_LVT_LIBS \
  FAST_SLVT_LIBS SDC_FILE DONT_USE_CELLS CLOCK_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  MIN_CLOCK_ROUTING_LAYER MAX_CLOCK_ROUTING_LAYER FORWARD_GROUPS ROUTING_ADJUSTMENT; do
  if [ -z "${!var:-}" ]; then
    echo "cone report: $var is not set; run it through make cone-report" >&2
    exit 1
  fi
done
for lib in $LVT_LIBS $SLVT_LIBS; do
  if [ ! -f "$lib" ]; then
    echo "cone report: missing slow corner Liberty $lib" >&2
    exit 1
  fi
done
for odb in 4_place.odb 5_cts.odb 6_1_global_route.odb; do
  if [ ! -f "$results/$odb" ]; then
    echo "cone report: missing $results/$odb" >&2
    exit 1
  fi
done

results=$(cd "$results" && pwd)
mkdir -p "$(dirname "$out")"
out=$(cd "$(dirname "$out")" && pwd)/$(basename "$out")
# The flow settings name files from the top of the repository
cd "$(dirname "$0")/../.." || exit 1
work=${out%.*}_logs
rm -rf "$work"
rm -f "$out"
mkdir -p "$work"

export CONE_RESULTS=$results RESULTS_DIR=$work CORNER=slow THREADS=$threads
{
  echo "cone report of $results"
  echo "setup slack at SS (corner slow) with $SDC_FILE, TX lanes left out; ps"
} > "$work/header.txt"

total_start=$SECONDS
for stage in place cts global_route; do
  start=$SECONDS
  if ! CONE_STAGE=$stage CONE_STAGE_OUT=$work/$stage.txt \
    timeout "$timeout_s" openroad -no_init -no_splash -exit -threads $threads flow/tools/cone_report.tcl \
    > "$work/$stage.log" 2>&1; then
    tail -n 20 "$work/$stage.log" >&2
    echo "cone report: $stage failed after $((SECONDS - start)) s, log in $work/$stage.log" >&2
    exit 1
  fi
  if [ ! -s "$work/$stage.txt" ]; then
    echo "cone report: $stage wrote no lines, log in $work/$stage.log" >&2
    exit 1
  fi
  echo "cone report: $stage done in $((SECONDS - start)) s"
done

cat "$work/header.txt" "$work/place.txt" "$work/cts.txt" "$work/global_route.txt" > "$out.tmp"
mv "$out.tmp" "$out"
cat "$out"
echo "cone report: done in $((SECONDS - total_start)) s, written to $out"
