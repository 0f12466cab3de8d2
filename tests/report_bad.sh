#!/usr/bin/env bash
# Clock and layout reports against broken runs

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
good=${REPORT_ODB:-$root/build/flow/results/asap7/sabah_lsu/base/6_final.odb}
spef=${REPORT_SPEF:-}
work=${REPORT_WORK:-$root/build/reports/bad}
mkdir -p "$work"
unset REPORT_OUT CLOCK_INSERTION_MAX_PS CLOCK_SKEW_MAX_PS CLOCK_TAP_SPREAD_MAX_PS SLVT_MAX_PCT UTILIZATION_MAX_PCT LIMITS LEAKAGE_CORNER LEAKAGE_MAX_UW FLOW_CONFIG REPORT_SDC

if [ ! -r "$good" ]; then
  echo "report_bad: cannot read $good"
  exit 1
fi

# Run one report and keep its output
# $1 script, $2 log, then VARIABLE=value settings for the run
run_report() {
  script=$1
  log=$2
  shift 2
  env REPORT_ODB="$good" REPORT_SPEF="$spef" "$@" \
    openroad -no_init -threads 4 -exit "$root/scripts/$script.tcl" > "$log" 2>&1
}

# Judge the good run first
# A case proves something only if its item passes there.
echo "report_bad: clock report on $good"
run_report clock_report "$work/clock_good.log"
echo "report_bad: clock report exits $?"
echo "report_bad: layout report on $good"
run_report layout_report "$work/layout_good.log"
echo "report_bad: layout report exits $?"
echo "report_bad: leakage report at TT on $good"
run_report leakage_report "$work/leakage_good.log" LEAKAGE_CORNER=TT
echo "report_bad: leakage report exits $?"

# Build one broken database
# $1 case, $2 Tcl that breaks the design in place
make_case() {
  cat > "$work/$1.tcl" <<EOF
read_db {$good}
set block [ord::get_db_block]
set dbu [\$block getDbUnitsPerMicron]
$2
write_db {$work/$1.odb}
EOF
  openroad -no_init -exit "$work/$1.tcl" > "$work/$1.make.log" 2>&1 && [ -r "$work/$1.odb" ]
}

failed=0

# Expect one item to fail
# $1 case, $2 script, $3 item, then VARIABLE=value settings for the run
expect_fail() {
  name=$1
  script=$2
  item=$3
  shift 3
  if [ "$item" != "$script" ] && ! grep -q "^PASS  $item " "$work/${script%_report}_good.log"; then
    echo "report_bad: $name FAILED, $item does not pass on the good run"
    failed=$((failed + 1))
    return
  fi
  rm -f "$work/$name.log" "$work/$name.status"
  run_report "$script" "$work/$name.log" "$@"
  status=$?
  echo $status > "$work/$name.status"
  judge_case "$name" "$script" "$item"
}

# Judge one item of a case that has run
# $1 case, $2 script, $3 item
judge_case() {
  name=$1
  script=$2
  item=$3
  status=$(cat "$work/$name.status" 2>/dev/null)
  if [ -n "$status" ] && [ "$status" -ne 0 ] && grep -q "^FAIL  $item " "$work/$name.log"; then
    echo "report_bad: $name passed, $script exits $status with $(grep -m 1 "^FAIL  $item " "$work/$name.log" | tr -s ' ')"
  else
    echo "report_bad: $name FAILED, $script exits ${status:-nothing} without failing $item"
    failed=$((failed + 1))
  fi
}

# Expect one more item to fail in a case that has run
# $1 case, $2 script, $3 item
expect_also() {
  if ! grep -q "^PASS  $3 " "$work/${2%_report}_good.log"; then
    echo "report_bad: $1 FAILED, $3 does not pass on the good run"
    failed=$((failed + 1))
    return
  fi
  judge_case "$@"
}

# Delay one fabric register's clock through twelve hold buffers
echo "report_bad: building late_sink"
if make_case late_sink '
set frontier [list [[$block findBTerm hclk] getNet]]
set flop ""
while {$flop eq "" && [llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
      set flop $inst
      break
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}
if {$flop eq ""} {
  error "no register on hclk"
}
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set pin [$flop findITerm CLK]
set net [$pin getNet]
lassign [$flop getLocation] x y
$pin disconnect
for {set stage 0} {$stage < 12} {incr stage} {
  set buffer [odb::dbInst_create $block $master late_sink_buffer_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block late_sink_net_$stage]
  [$buffer findITerm Y] connect $net
}
$pin connect $net
puts "late_sink: [$flop getName]"
'; then
  expect_fail late_sink clock_report hclk_skew REPORT_ODB="$work/late_sink.odb"
  expect_also late_sink clock_report hclk_skew_ff
else
  echo "report_bad: late_sink FAILED, cannot build it"
  failed=$((failed + 1))
fi

# Name a SPEF that does not exist
expect_fail missing_spef clock_report clock_report REPORT_SPEF="$work/missing.spef"

# Leave LVT out of the FF libraries, then leave the FF libraries out
printf 'include %s\nexport FAST_LIB_FILES = $(foreach file,$(BC_NLDM_LIB_FILES),$(if $(findstring _LVT_FF_,$(file)),,$(file))) $(ADDITIONAL_LIBS)\n' \
  "$root/flow/config.mk" > "$work/no_fast_lvt.mk"
expect_fail no_fast_lvt clock_report clock_report FLOW_CONFIG="$work/no_fast_lvt.mk"
printf 'include %s\nexport FAST_LIB_FILES =\n' "$root/flow/config.mk" > "$work/no_fast_libraries.mk"
expect_fail no_fast_libraries clock_report clock_report FLOW_CONFIG="$work/no_fast_libraries.mk"

# Swap one clk tree cell for another master and expect an item to fail
# $1 case, $2 instance, $3 Tcl that gives the new master's name from $name,
# $4 item
swap_case() {
  echo "report_bad: building $1"
  if make_case "$1" "
set inst [\$block findInst $2]
if {\$inst eq \"NULL\"} {
  error \"no $2\"
}
set name [[\$inst getMaster] getName]
set other [[ord::get_db] findMaster $3]
if {\$other eq \"NULL\" || ![\$inst swapMaster \$other]} {
  error \"cannot swap \$name\"
}
puts \"$1: $2 from \$name to [\$other getName]\"
"; then
    expect_fail "$1" clock_report "$4" REPORT_ODB="$work/$1.odb"
  else
    echo "report_bad: $1 FAILED, cannot build it"
    failed=$((failed + 1))
  fi
}

# Swap one leaf buffer to another flavour
swap_case leaf_flavour clktree_leaf_0 \
  '[regsub {_ASAP7_75t_[A-Z]+$} $name [expr {[string match *_SL $name] ? "_ASAP7_75t_L" : "_ASAP7_75t_SL"}]]' \
  clk_level_flavour

# Swap one tap buffer for a BUFx2 of its flavour
swap_case weak_tap clktree_tap_1_1 '[regsub {^[^_]+} $name BUFx2]' clk_tap_spread

# Double the trunk rule's width after routing on one layer
# Segments routed with the rule take its new width, so the layer is one
# where the router wrote a trunk segment without the rule.
echo "report_bad: building trunk_width"
if make_case trunk_width '
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  error "no clock_trunk rule"
}
set chosen ""
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne "clock_trunk" || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set ruled 0
      set points 0
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set ruled 1
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
      && [incr points] == 2 && !$ruled && $chosen eq "" && [$rule getLayerRule $layer] ne "NULL"} {
      set chosen $layer
    }
  }
}
if {$chosen eq ""} {
  error "no trunk segment without the rule"
}
set layer_rule [$rule getLayerRule $chosen]
puts "trunk_width: clock_trunk on [$chosen getName] from [$layer_rule getWidth] to [expr {2 * [$layer_rule getWidth]}] dbu"
$layer_rule setWidth [expr {2 * [$layer_rule getWidth]}]
'; then
  expect_fail trunk_width clock_report clk_trunk_width REPORT_ODB="$work/trunk_width.odb"
else
  echo "report_bad: trunk_width FAILED, cannot build it"
  failed=$((failed + 1))
fi

# Drop the nets at the registers' clock pins from the SPEF
# Without a SPEF the case starts from the placement estimate.
echo "report_bad: building stale_spef"
cat > "$work/stale_spef.tcl" <<'EOF'
foreach library $::env(STALE_LIBRARIES) {
  read_liberty $library
}
read_db $::env(STALE_DATABASE)
set block [ord::get_db_block]
set source $::env(STALE_SOURCE)
if {![file exists $source]} {
  set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms asap7]
  source $::env(STALE_RC)
  estimate_parasitics -placement -spef_file $source
}
set leaves {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk} && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set leaves [string map {\\ ""} [[$iterm getNet] getName]] 1
    }
  }
}
set input [open $source]
set output [open $::env(STALE_OUTPUT) w]
set names {}
set skip 0
set dropped 0
while {[gets $input line] >= 0} {
  if {[regexp {^(\*[0-9]+)\s+(\S+)} $line -> index name]} {
    dict set names $index $name
  }
  if {[regexp {^\*D_NET\s+(\S+)} $line -> net]} {
    if {[dict exists $names $net]} {
      set net [dict get $names $net]
    }
    set skip [dict exists $leaves [string map {\\ ""} $net]]
    incr dropped $skip
  }
  if {!$skip} {
    puts $output $line
  }
}
close $input
close $output
puts "stale_spef: dropped $dropped of [dict size $leaves] leaf clock nets"
if {$dropped == 0} {
  error "no leaf clock net found in $source"
}
EOF
source_spef=$spef
libraries=""
if [ -z "$source_spef" ]; then
  source_spef=$work/estimate.spef
  rm -f "$source_spef"
  libraries=$(make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/config.mk" print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: *//p')
fi
if STALE_LIBRARIES="$libraries" STALE_DATABASE="$good" STALE_SOURCE="$source_spef" STALE_OUTPUT="$work/stale.spef" \
  STALE_RC="$root/flow/place_rc.tcl" openroad -no_init -exit "$work/stale_spef.tcl" > "$work/stale_spef.make.log" 2>&1 \
  && [ -r "$work/stale.spef" ]; then
  grep "^stale_spef:" "$work/stale_spef.make.log"
  expect_fail stale_spef clock_report clk_tree REPORT_SPEF="$work/stale.spef"
else
  echo "report_bad: stale_spef FAILED, cannot build it"
  failed=$((failed + 1))
fi

# Move one staging cell to the west band
echo "report_bad: building stray_staging_cell"
if make_case stray_staging_cell '
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[string match u_staging/* [$inst getName]]} {
    $inst setLocation [expr {[$core xMin] + 20 * $dbu}] [expr {[$core yMin] + 135 * $dbu}]
    break
  }
}
'; then
  expect_fail stray_staging_cell layout_report staging_fence_cells REPORT_ODB="$work/stray_staging_cell.odb"
else
  echo "report_bad: stray_staging_cell FAILED, cannot build it"
  failed=$((failed + 1))
fi

# Shift the fence 2 um west of the box that the floorplan recorded
# A region keeps its first box, so the region is made again around its group.
echo "report_bad: building moved_fence"
if make_case moved_fence '
set region [$block findRegion staging_fence]
set box [lindex [$region getBoundaries] 0]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
set type [$region getRegionType]
set group [$block findGroup staging_fence]
odb::dbRegion_destroy $region
set region [odb::dbRegion_create $block staging_fence]
$region setRegionType $type
odb::dbBox_create $region [expr {$x0 - 2 * $dbu}] $y0 [expr {$x1 - 2 * $dbu}] $y1
$region addGroup $group
'; then
  expect_fail moved_fence layout_report staging_fence_box REPORT_ODB="$work/moved_fence.odb"
else
  echo "report_bad: moved_fence FAILED, cannot build it"
  failed=$((failed + 1))
fi

# Turn two cells in five into their SLVT twins
# RVT cells count too, since the recovered layout is mostly RVT.
echo "report_bad: building slvt_swap"
if make_case slvt_swap '
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin_name] || [incr count] % 5 > 1} {
    continue
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
'; then
  expect_fail slvt_swap layout_report slvt_share REPORT_ODB="$work/slvt_swap.odb"
else
  echo "report_bad: slvt_swap FAILED, cannot build it"
  failed=$((failed + 1))
fi

# Give the limits a utilization goal of 40%
{ cat "$root/signoff/sabah_lsu.limits.toml"; printf '\n[[goal]]\nfigure = "utilisation_pct"\nmax = 40\n'; } > "$work/tight.limits.toml"
expect_fail utilization_limit layout_report utilization_with_macros LIMITS="$work/tight.limits.toml"

# Give the limits a staging box 8 um narrower than the fence
sed 's/^staging_box_um = .*/staging_box_um = "158.0 30.0 182.0 131.0"/' "$root/signoff/sabah_lsu.limits.toml" > "$work/narrow.limits.toml"
expect_fail narrow_staging_box layout_report staging_limit_box LIMITS="$work/narrow.limits.toml"

# Name a database that does not exist
expect_fail missing_database layout_report layout_report REPORT_ODB="$work/missing.odb"

# Bar the leakage at 1 uW
expect_fail leakage_bar leakage_report leakage_cells LEAKAGE_CORNER=TT LEAKAGE_MAX_UW=1

# Load the flow without RVT
printf 'include %s\nexport ASAP7_USE_VT = LVT SLVT\n' "$root/flow/config.mk" > "$work/no_rvt.mk"
expect_fail no_rvt_library leakage_report libraries LEAKAGE_CORNER=TT FLOW_CONFIG="$work/no_rvt.mk"

# Leave the macros' Liberty out of the flow
printf 'include %s\nexport ADDITIONAL_LIBS =\n' "$root/flow/config.mk" > "$work/no_macro_views.mk"
expect_fail missing_view leakage_report views LEAKAGE_CORNER=TT FLOW_CONFIG="$work/no_macro_views.mk"

# Name a SPEF that does not exist for the leakage
expect_fail missing_leakage_spef leakage_report leakage_report LEAKAGE_CORNER=TT REPORT_SPEF="$work/missing.spef"

echo "report_bad: $failed cases failed"
[ $failed -eq 0 ]
