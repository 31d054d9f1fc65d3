#!/bin/bash
# Negative test of the integration check
set -u -o pipefail

views=${VIEWS_DIR:?views folder}
: "${LANE_REPORT:?lane report of the fast corner}" "${REPORT_GDS:?GDS of the report database}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
openroad="openroad -no_init -no_splash -exit -threads ${THREADS:-3}"
corner=fast

# Run the check at the fast corner on a views folder and keep its log
check() {
  VIEWS_DIR=$1 CORNER=$corner $openroad flow/checks/integration_check.tcl > "$2" 2>&1
}

# Expect the check to pass on the views as written
echo "integration check test: views in $views"
if ! check "$views" "$work/good.log"; then
  grep -E "^(integration check|abstract check|FAIL)" "$work/good.log" | tail -20
  echo "integration check test: the check does not pass on the views as written"
  exit 1
fi
grep "^PASS: integration_check" "$work/good.log"

# Copy the views that the check reads
copy() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1"
  cp "$views/bwf.lef" "$views/bwf_$corner.lib" "$views/bwf_pins.txt" "$work/$1/"
}

# Delay one lane's rising arc by 8 ps in a copy of the timing model
echo "integration check test: tx0_data[5] rising 8 ps later in a copy of bwf_$corner.lib"
copy late_lane
python3 - "$work/late_lane/bwf_$corner.lib" <<'EOF' || exit 1
import re
import sys

path = sys.argv[1]
text = open(path).read()
start = text.index('pin("tx0_data[5]")')
match = re.compile(r'(cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)').search(text, start)
values = ",".join(f"{float(value) + 8.0:.5f}" for value in match.group(2).split(","))
open(path, "w").write(text[:match.start(2)] + values + text[match.end(2):])
EOF
if check "$work/late_lane" "$work/late_lane.log"; then
  echo "integration check test: the check passed a lane 8 ps later than the block"
  exit 1
fi
line=$(grep -E "^tx_fclk0 +tx0_data\[5\] .* MISMATCH$" "$work/late_lane.log") || true
others=$(grep -c "MISMATCH$" "$work/late_lane.log") || true
if [ -z "$line" ] || [ "$others" -ne 1 ]; then
  echo "integration check test: the check did not single out tx0_data[5]"
  grep -E "MISMATCH$|^FAIL" "$work/late_lane.log" | head
  exit 1
fi
echo "  caught: $line"

# Move one pin by two tracks in a copy of the abstract
echo "integration check test: tx_fclk0 moved 0.192 um north in a copy of bwf.lef"
copy moved_pin
python3 - "$work/moved_pin/bwf.lef" <<'EOF' || exit 1
import re
import sys

path = sys.argv[1]
text = open(path).read()
start = text.index("PIN tx_fclk0")
match = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;").search(text, start)
x0, y0, x1, y1 = (float(value) for value in match.groups())
moved = f"RECT  {x0:.3f} {y0 + 0.192:.3f} {x1:.3f} {y1 + 0.192:.3f} ;"
open(path, "w").write(text[:match.start()] + moved + text[match.end():])
EOF
if check "$work/moved_pin" "$work/moved_pin.log"; then
  echo "integration check test: the check passed a moved pin"
  exit 1
fi
line=$(grep "^abstract check: pin tx_fclk0: no M4 pin shape" "$work/moved_pin.log") || true
order=$(grep "^abstract check: pin tx_fclk0 is centered" "$work/moved_pin.log") || true
if [ -z "$line" ] || [ -z "$order" ]; then
  echo "integration check test: the abstract check did not find the moved pin in the GDS and the pin order"
  grep "^abstract check" "$work/moved_pin.log" | tail
  exit 1
fi
echo "  caught: $line"
echo "  caught: $order"
echo "integration check test: passed"
