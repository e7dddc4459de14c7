#!/bin/bash
set -euo pipefail

level=${1:?usage: scripts/check_floorplan_test.sh mrm_lane|mrm_top}
database=${DATABASE:-build/$level/gpl.odb}
settings=${SETTINGS:-flow/settings/$level.tcl}
out=${CHECK_DIR:-build/check_floorplan}/$level
mkdir -p "$out"

passed=0
failed=0

run_check() {
  local log=$1
  shift
  env LEVEL="$level" "$@" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$log" 2>&1
}

report() {
  echo "$1 $2: $3"
  if [ "$1" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# the good inputs, to tell a planted fault from one that is already there
run_check "$out/good.log" DATABASE="$database" SETTINGS="$settings" || true

expect_failure() {
  local name=$1 line=$2
  shift 2
  if run_check "$out/$name.log" "$@"; then
    report FAIL "$name" "the check passed"
  elif ! grep -q "^FAIL $line:" "$out/$name.log"; then
    report FAIL "$name" "no 'FAIL $line' line in $out/$name.log"
  elif grep -q "^FAIL $line:" "$out/good.log"; then
    report FAIL "$name" "'$line' fails on the good inputs too"
  else
    report PASS "$name" "$(grep -m1 "^FAIL $line:" "$out/$name.log")"
  fi
}

# missing database
expect_failure missing_database inputs DATABASE="$out/missing.odb" SETTINGS="$settings"

# settings with the wrong aspect ratio
sed -E 's/^set aspect_ratio .*/set aspect_ratio 1.2/' "$settings" > "$out/settings.tcl"
expect_failure wrong_aspect_setting aspect_setting DATABASE="$database" SETTINGS="$out/settings.tcl"

# settings without the scan chains
grep -v '^set scan_chains' "$settings" > "$out/no_chains.tcl"
expect_failure missing_chains settings DATABASE="$database" SETTINGS="$out/no_chains.tcl"

# a database copy with one macro turned
if [ "$level" = mrm_lane ]; then
  fault=macro_orientation
  turn="MX R0"
else
  fault=lane_orientation
  turn="R0 MY"
fi
cat > "$out/fault.tcl" <<'EOF'
lassign $::env(TURN) from to
read_db $::env(DATABASE)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq $from} {
    $inst setPlacementStatus PLACED
    $inst setOrient $to
    break
  }
}
write_db $::env(FAULTY)
EOF
rm -f "$out/faulty.odb"
if [ -f "$database" ]; then
  env DATABASE="$database" FAULTY="$out/faulty.odb" TURN="$turn" openroad -no_init -no_splash -exit "$out/fault.tcl" > "$out/fault.log" 2>&1 || true
fi
expect_failure faulty_database "$fault" DATABASE="$out/faulty.odb" SETTINGS="$settings"

# a database copy with the northmost VSS tap back on its ring and the VDD ring closed in front of it
if [ "$level" = mrm_top ]; then
  cat > "$out/tap_fault.tcl" <<'EOF'
read_db $::env(DATABASE)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set ring ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [$wire getTechLayer] eq $layer && ($ring eq "" || [$wire yMin] > [$ring yMin])} {
      set ring $wire
    }
  }
}
set top ""
foreach bpin [[$block findBTerm VSS] getBPins] {
  foreach box [$bpin getBoxes] {
    if {$top eq "" || [$box yMax] > [lindex $top 3]} {
      set top [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $bpin $box]
    }
  }
}
lassign $top x0 y0 x1 y1 tap shape
odb::dbBox_destroy $shape
odb::dbBox_create $tap $layer $x0 $y0 $x1 [expr {[$ring yMin] - 2000}]
odb::dbSBox_create [$ring getSWire] $layer [expr {$x0 - 3000}] [$ring yMin] [expr {$x1 + 3000}] [$ring yMax] RING
write_db $::env(FAULTY)
EOF
  rm -f "$out/tap_faulty.odb"
  if [ -f "$database" ]; then
    env DATABASE="$database" FAULTY="$out/tap_faulty.odb" openroad -no_init -no_splash -exit "$out/tap_fault.tcl" > "$out/tap_fault.log" 2>&1 || true
  fi
  expect_failure tap_behind_ring supply_tap_access_VSS DATABASE="$out/tap_faulty.odb" SETTINGS="$settings"
fi

echo "floorplan check self-test of $level: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
