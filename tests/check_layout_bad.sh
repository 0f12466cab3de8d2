#!/usr/bin/env bash
# Layout check against broken layouts

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
export RESULTS_DIR=${RESULTS_DIR:-$root/build/flow/results/asap7/sabah_lsu/base}
good=${LAYOUT_ODB:-$RESULTS_DIR/3_place.odb}
work=${CHECK_WORK:-$root/build/check_layout_bad}
check=$root/scripts/check_layout.tcl
mkdir -p "$work"

if [ ! -r "$good" ]; then
  echo "check_layout_bad: cannot read $good"
  exit 1
fi

# Run the check on one database and keep its report
run_check() {
  LAYOUT_ODB=$1 openroad -no_init -exit "$check" > "$2" 2>&1
}

# Judge the good layout first
# A case proves something only if its item passes there.
echo "check_layout_bad: checking $good"
run_check "$good" "$work/good.log"
echo "check_layout_bad: good layout exits $?"

# Build one broken database
# $1 case, $2 Tcl that breaks the design in place
make_case() {
  cat > "$work/$1.tcl" <<EOF
read_db {$good}
set block [ord::get_db_block]
set dbu [\$block getDbUnitsPerMicron]
proc find_inst {pattern} {
  foreach inst [\$::block getInsts] {
    if {[string match \$pattern [string map {\\\\ ""} [\$inst getName]]]} {
      return \$inst
    }
  }
  error "no instance matches \$pattern"
}
proc first_chain_flop {} {
  set net [[\$::block findBTerm "scan_in\[0\]"] getNet]
  for {set hop 0} {\$hop < 8} {incr hop} {
    set next ""
    foreach iterm [\$net getITerms] {
      if {[[\$iterm getMTerm] getName] eq "SI"} {
        return [\$iterm getInst]
      }
      if {[\$iterm isInputSignal] && [string match BUF* [[[\$iterm getInst] getMaster] getName]]} {
        set next [[[\$iterm getInst] findITerm Y] getNet]
      }
    }
    if {\$next eq ""} {
      break
    }
    set net \$next
  }
  error "no flop on scan_in\[0\]"
}
$2
write_db {$work/$1.odb}
EOF
  openroad -no_init -exit "$work/$1.tcl" > "$work/$1.make.log" 2>&1 && [ -r "$work/$1.odb" ]
}

failed=0

# Expect one item to fail on a broken database
# $1 case, $2 item that must pass on the good layout and fail here
expect_fail() {
  if ! grep -q "^PASS  $2 " "$work/good.log"; then
    echo "check_layout_bad: $1 FAILED, $2 does not pass on the good layout"
    failed=$((failed + 1))
    return
  fi
  run_check "$work/$1.odb" "$work/$1.log"
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL  $2 " "$work/$1.log"; then
    echo "check_layout_bad: $1 passed, check exits $status with $(grep "^FAIL  $2 " "$work/$1.log" | tr -s ' ')"
  else
    echo "check_layout_bad: $1 FAILED, check exits $status without failing $2"
    failed=$((failed + 1))
  fi
}

# Move the right column's upper SRAM 5 um east
echo "check_layout_bad: building moved_macro"
if make_case moved_macro '
set inst [find_inst {u_line_buffer/g_bank\[0\].u_high/u_macro}]
$inst setPlacementStatus PLACED
set location [$inst getLocation]
$inst setLocation [expr {[lindex $location 0] + 5 * $dbu}] [lindex $location 1]
$inst setPlacementStatus FIRM
'; then
  expect_fail moved_macro line_buffer_columns
else
  echo "check_layout_bad: moved_macro FAILED, cannot build it"
  failed=$((failed + 1))
fi

# Turn the left column's lower SRAM to R0
echo "check_layout_bad: building turned_macro"
if make_case turned_macro '
set inst [find_inst {u_line_buffer/g_bank\[1\].u_low/u_macro}]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation [$box xMin] [$box yMin]
$inst setPlacementStatus FIRM
'; then
  expect_fail turned_macro macro_orientation
else
  echo "check_layout_bad: turned_macro FAILED, cannot build it"
  failed=$((failed + 1))
fi

# Move an issue pin to the east edge
echo "check_layout_bad: building east_issue_pin"
if make_case east_issue_pin '
set die [$block getDieArea]
place_pin -pin_name iss_valid -layer M4 -location [list [expr {([$die xMax] - 120) / double($dbu)}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]] -pin_size {0.24 0.024}
'; then
  expect_fail east_issue_pin pin_sides
else
  echo "check_layout_bad: east_issue_pin FAILED, cannot build it"
  failed=$((failed + 1))
fi

# Move one staging cell in twenty out of its fence
# Before legalization the check allows 1% of the group outside, so the case
# moves 5%.
echo "check_layout_bad: building stray_staging_cell"
if make_case stray_staging_cell '
set core [$block getCoreArea]
set count 0
foreach inst [$block getInsts] {
  if {[string match {u_staging/*} [$inst getName]] && [incr count] % 20 == 0} {
    $inst setLocation [expr {[$core xMin] + 20 * $dbu}] [expr {[$core yMin] + 135 * $dbu}]
  }
}
'; then
  expect_fail stray_staging_cell staging_fence_cells
else
  echo "check_layout_bad: stray_staging_cell FAILED, cannot build it"
  failed=$((failed + 1))
fi

# Clock the first flop of chain 0 from the fabric clock
echo "check_layout_bad: building mixed_clock_chain"
if make_case mixed_clock_chain '
set flop [first_chain_flop]
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm hclk] getNet]
'; then
  expect_fail mixed_clock_chain scan_chains
else
  echo "check_layout_bad: mixed_clock_chain FAILED, cannot build it"
  failed=$((failed + 1))
fi

# Move the first flop of chain 0 into a synchronizer instance
echo "check_layout_bad: building synchronizer_in_chain"
if make_case synchronizer_in_chain '
set path ""
foreach inst [$block getInsts] {
  if {[regexp {^(.*_sync)/[^/]+$} [$inst getName] -> path] && [[$inst getMaster] isSequential]} {
    break
  }
}
if {$path eq ""} {
  error "no synchronizer instance"
}
[first_chain_flop] rename "$path/chain_probe"
'; then
  expect_fail synchronizer_in_chain scan_chains
else
  echo "check_layout_bad: synchronizer_in_chain FAILED, cannot build it"
  failed=$((failed + 1))
fi

echo "check_layout_bad: $failed cases failed"
[ $failed -eq 0 ]
