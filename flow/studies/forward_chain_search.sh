#!/bin/bash
# Time 2,400 forward clock chains on a routed database at SS and FF, one session a corner
# Usage, from the project root with the flow's environment (make study-forward-chains):
#   flow/studies/forward_chain_search.sh ODB OUT_DIR
set -euo pipefail
odb=$1
out=$2
mkdir -p "$out"
# The functional constraints without the forwarded clocks and the lane budgets that name them
sed -e '/create_generated_clock -name tx_fclk/d' -e '/-clock tx_fclk/d' -e '/-to \$group[01]_lanes/d' \
  flow/constraints/bwf_func.sdc > "$out/func_without_forwarded_clocks.sdc"
cp flow/constraints/bwf_ports.sdc "$out/"
if grep -q tx_fclk "$out/func_without_forwarded_clocks.sdc"; then
  echo "forward_chain_search: the forwarded clocks are still named in the constraints" >&2
  exit 1
fi
for corner in slow fast; do
  RESULTS_DIR=$out CORNER=$corner SDC_FILE=$out/func_without_forwarded_clocks.sdc REPORT_ODB=$odb \
    $OPENROAD flow/studies/forward_chain_search.tcl > "$out/chains_$corner.log" 2>&1 &
done
wait
for corner in slow fast; do
  n=$(grep -c '^CAND' "$out/chains_$corner.log" || true)
  if [ "$n" != 2400 ]; then
    echo "forward_chain_search: $corner timed $n of 2400 chains, see $out/chains_$corner.log" >&2
    exit 1
  fi
done
echo "forward_chain_search: 2400 chains timed at both corners in $out"
