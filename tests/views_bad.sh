#!/usr/bin/env bash
# View check against broken views

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
views=${VIEWS_OUT:-$root/build/views}
good=$views/check
work=$views/bad
lib_ss=${VIEWS_LIB_SS:-sabah_lsu_ss_0p63v_100c}
lib_ff=${VIEWS_LIB_FF:-sabah_lsu_ff_0p77v_0c}
check=${VIEWS_CHECK:?VIEWS_CHECK must hold the check command without --views and --out}

if [ ! -r "$good/views_check.rpt" ]; then
  echo "views_bad: FAILED, no good check in $good"
  exit 1
fi

# Copy the views as links, so that one file can be replaced
# $1 case
make_case() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1"
  for folder in gds lef lib netlist spef sdc; do
    mkdir -p "$work/$1/$folder"
    for file in "$views/$folder"/*; do
      ln -s "$file" "$work/$1/$folder/$(basename "$file")"
    done
  done
}

failed=0

# Expect one item to fail where it passed on the good views
# $1 case, $2 item
expect_fail() {
  name=$1
  item=$2
  if ! grep -q "^PASS  $item " "$good/views_check.rpt"; then
    echo "views_bad: $name FAILED, $item does not pass on the good views"
    failed=$((failed + 1))
    return
  fi
  echo "views_bad: checking $name"
  $check --views "$work/$name" --out "$work/$name/check" --reuse "$good" > "$work/$name/check.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL  $item " "$work/$name/check.log"; then
    echo "views_bad: $name passed, the check exits $status with $(grep -m 1 "^FAIL  $item " "$work/$name/check.log" | tr -s ' ')"
  else
    echo "views_bad: $name FAILED, the check exits $status without failing $item"
    failed=$((failed + 1))
  fi
}

# Put the FF Liberty where the SS one belongs
make_case wrong_corner
rm "$work/wrong_corner/lib/$lib_ss.lib"
cp "$views/lib/$lib_ff.lib" "$work/wrong_corner/lib/$lib_ss.lib"
expect_fail wrong_corner liberty_corner_SS
expect_fail wrong_corner port_timing_SS

# Move the iss_valid pin to the east edge
make_case pin_east
rm "$work/pin_east/lef/sabah_lsu.lef"
awk '
  /^  SIZE / { width = $2 }
  /^  PIN iss_valid$/ { moving = 1 }
  moving && $1 == "RECT" { $2 = sprintf("%.3f", width - 0.24); $4 = sprintf("%.3f", width); $0 = "        " $0 }
  /^  END iss_valid$/ { moving = 0 }
  { print }
' "$views/lef/sabah_lsu.lef" > "$work/pin_east/lef/sabah_lsu.lef"
expect_fail pin_east lef_pin_sides

# Hand over the tool's own abstract
make_case tool_abstract
rm "$work/tool_abstract/lef/sabah_lsu.lef"
cp "$views/work/sabah_lsu_tool.lef" "$work/tool_abstract/lef/sabah_lsu.lef"
expect_fail tool_abstract lef_pin_access

# Leave the leakage out of the SS view
make_case no_leakage
rm "$work/no_leakage/lib/$lib_ss.lib"
grep -v 'cell_leakage_power' "$views/lib/$lib_ss.lib" > "$work/no_leakage/lib/$lib_ss.lib"
expect_fail no_leakage liberty_leakage_SS

# Give the FF view its cells' area, as the timer writes it
make_case cell_area
rm "$work/cell_area/lib/$lib_ff.lib"
sed 's/^\(    area : \)[0-9.]*;/\117179.781;/' "$views/lib/$lib_ff.lib" > "$work/cell_area/lib/$lib_ff.lib"
expect_fail cell_area liberty_area_FF

if [ $failed -eq 0 ]; then
  echo "views_bad: every broken case failed its item"
  exit 0
fi
echo "views_bad: $failed cases FAILED"
exit 1
