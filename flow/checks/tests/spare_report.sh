#!/bin/bash
# Negative test of the spare report
set -u -o pipefail

good=${1:?database with spare islands}
work=${SPARE_REPORT_OUT:-build/checks/spare_report}
mkdir -p "$work"
openroad="openroad -no_init -no_splash -exit -threads ${THREADS:-4}"
report=flow/checks/spare_report.tcl

run_report() {
  local odb=$1 name=$2
  shift 2
  env "$@" REPORT_ODB="$odb" SPARE_REPORT="$work/$name.txt" $openroad $report > "$work/$name.log" 2>&1
}

verdict() {
  grep -m 1 "^spare_report: \(PASS\|FAIL\)" "$work/$1.log" || echo "no verdict, last line: $(tail -1 "$work/$1.log")"
}

# Expect the undamaged database to pass
echo "spare report test: undamaged $good"
if ! run_report "$good" good; then
  grep -E "^(PASS|FAIL)" "$work/good.log"
  echo "spare report test: $(verdict good)"
  echo "spare report test: the report does not pass on the undamaged database"
  exit 1
fi
echo "  $(verdict good)"

# Expect a missing database and a missing bound to fail
if run_report "$work/missing.odb" missing; then
  echo "spare report test: the report passed a missing database"
  exit 1
fi
echo "  missing database: $(verdict missing)"
if run_report "$good" unset -u SPARE_ISLAND_DISTANCE_UM; then
  echo "spare report test: the report passed without SPARE_ISLAND_DISTANCE_UM"
  exit 1
fi
echo "  no SPARE_ISLAND_DISTANCE_UM: $(verdict unset)"

# Damage scripts, one a case, each with the check that it must make fail
cases="float:floating_inputs drive:open_outputs delete:mix move:spread clock:scan_and_clock far:leaf_distance"

cat > "$work/float.tcl" <<'EOF'
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match "$::env(SPARE_PREFIX)*_NAND2x1_0" [$inst getName]] } {
    $inst setDoNotTouch 0
    [[$inst findITerm A] getNet] setDoNotTouch 0
    [$inst findITerm A] disconnect
    puts "damage: disconnected [$inst getName]/A"
    return
  }
}
error "no spare NAND2x1"
EOF

cat > "$work/drive.tcl" <<'EOF'
set block [ord::get_db_block]
set spare ""
foreach inst [$block getInsts] {
  if { [string match "$::env(SPARE_PREFIX)*_INVx1_0" [$inst getName]] } {
    set spare $inst
    break
  }
}
foreach net [$block getNets] {
  if { $spare == "" || [$net getSigType] != "SIGNAL" || [string match "$::env(SPARE_PREFIX)*" [$net getName]] } {
    continue
  }
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  if { $loads > 0 && [llength [$net getBTerms]] == 0 && ![$net isDoNotTouch] } {
    $spare setDoNotTouch 0
    [$spare findITerm Y] connect $net
    puts "damage: connected [$spare getName]/Y to [$net getName] with $loads loads"
    return
  }
}
error "no spare INVx1 or no logic net"
EOF

cat > "$work/delete.tcl" <<'EOF'
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match "$::env(SPARE_PREFIX)*_XOR2x2_0" [$inst getName]] } {
    set name [$inst getName]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" } {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    puts "damage: deleted $name"
    return
  }
}
error "no spare XOR2x2"
EOF

cat > "$work/move.tcl" <<'EOF'
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { [string match "$::env(SPARE_PREFIX)*_SDFHx1_0" [$inst getName]] } {
    lassign [$inst getLocation] x y
    set step [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? 60 * $dbu : -60 * $dbu}]
    $inst setLocation [expr {$x + $step}] $y
    puts "damage: moved [$inst getName] by [expr {$step / $dbu}] um"
    return
  }
}
error "no spare SDFHx1"
EOF

cat > "$work/clock.tcl" <<'EOF'
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match "$::env(SPARE_PREFIX)*_SDFHx1_1" [$inst getName]] } {
    set tie [$block findNet [regsub {_SDFHx1_1$} [$inst getName] _lo]]
    if { $tie == "NULL" } {
      error "no tie-low net beside [$inst getName]"
    }
    set clk [$inst findITerm CLK]
    $tie setDoNotTouch 0
    $clk disconnect
    $clk connect $tie
    puts "damage: tied [$inst getName]/CLK to [$tie getName]"
    return
  }
}
error "no spare SDFHx1"
EOF

cat > "$work/far.tcl" <<'EOF'
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { [string match "$::env(SPARE_PREFIX)*_SDFHx1_1" [$inst getName]] } {
    lassign [$inst getLocation] x y
    set step [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? 150 * $dbu : -150 * $dbu}]
    $inst setLocation [expr {$x + $step}] $y
    puts "damage: moved [$inst getName], still on its leaf, by [expr {$step / $dbu}] um"
    return
  }
}
error "no spare SDFHx1"
EOF

# Damage a copy for each case and expect its check to fail
total=0
caught=0
for entry in $cases; do
  name=${entry%%:*}
  expected=${entry#*:}
  total=$((total + 1))
  rm -f "$work/$name.odb"
  printf 'read_db %s\nsource %s\nwrite_db %s\n' "$good" "$work/$name.tcl" "$work/$name.odb" > "$work/${name}_copy.tcl"
  if ! $openroad "$work/${name}_copy.tcl" > "$work/${name}_copy.log" 2>&1; then
    echo "  $name: the damage script failed: $(tail -1 "$work/${name}_copy.log")"
    continue
  fi
  change=$(grep -m 1 "^damage:" "$work/${name}_copy.log" | sed 's/^damage: //')
  if run_report "$work/$name.odb" "$name"; then
    echo "  $name: PASSED although $change"
  elif ! grep -q "^FAIL $expected:" "$work/$name.log"; then
    echo "  $name: $change, but $expected did not fail: $(verdict "$name")"
  else
    echo "  $name: $change; $(verdict "$name")"
    caught=$((caught + 1))
  fi
  rm -f "$work/$name.odb"
done

echo "spare report test: $caught of $total damaged copies failed as they must"
test "$caught" -eq "$total"
