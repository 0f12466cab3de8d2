#!/usr/bin/env bash
# View summary against broken views

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
views=${VIEWS_OUT:-$root/build/views}
work=${SUMMARY_WORK:-$views/summary_bad}
cases=$root/tests/cases/summarize_views
python=${PYTHON_EXE:-python3}
summary="$python $root/scripts/views/summarize_views.py"
lef=lef/sabah_lsu.lef
lib_ss=lib/sabah_lsu_ss_0p63v_100c.lib
lib_ff=lib/sabah_lsu_ff_0p77v_0c.lib
failed=0

for file in $lef $lib_ss $lib_ff; do
  if [ ! -r "$views/$file" ]; then
    echo "summarize_views_bad: FAILED, no $views/$file"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# Summarize the good views
echo "summarize_views_bad: checking the good views in $views"
$summary --views "$views" --run good > "$work/good.rst" 2> "$work/good.log"
status=$?
tables=$(grep -c '^\.\. list-table:: .*(good)$' "$work/good.rst")
blanks=$(grep -cE '^ *(\* )?-$' "$work/good.rst")
if [ $status -eq 0 ] && [ "$tables" -eq 5 ] && [ "$blanks" -eq 0 ]; then
  echo "summarize_views_bad: good views passed, $tables tables and no blank cell"
else
  echo "summarize_views_bad: good views FAILED, exit $status, $tables tables, $blanks blank cells, see $work/good.log"
  failed=$((failed + 1))
fi

# Link the good views, so that one file can be replaced
# $1 case
make_case() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1/lef" "$work/$1/lib"
  for file in $lef $lib_ss $lib_ff; do
    ln -s "$views/$file" "$work/$1/$file"
  done
}

# Expect the summary to stop with a message and print no table
# $1 case, $2 text of the message
expect_fail() {
  echo "summarize_views_bad: checking $1"
  $summary --views "$work/$1" --run "$1" > "$work/$1/summary.rst" 2> "$work/$1/summary.log"
  status=$?
  if [ $status -ne 0 ] && [ ! -s "$work/$1/summary.rst" ] && grep -q "FAIL, .*$2" "$work/$1/summary.log"; then
    echo "summarize_views_bad: $1 passed, exit $status with '$(grep -m 1 FAIL "$work/$1/summary.log")'"
  else
    echo "summarize_views_bad: $1 FAILED, exit $status, expected '$2', see $work/$1/summary.log"
    failed=$((failed + 1))
  fi
}

# Stop a signal pin short of the outline
make_case pin_off_edge
cp --remove-destination "$cases/pin_off_edge.lef" "$work/pin_off_edge/$lef"
expect_fail pin_off_edge "iss_ready .* does not touch the outline"

# Add a pin that no port group holds
make_case pin_no_group
cp --remove-destination "$cases/pin_no_group.lef" "$work/pin_no_group/$lef"
expect_fail pin_no_group "signal pin dbg_state\[0\] fits no port group"

# Move one VDD strap off its pitch
make_case uneven_strap
rm "$work/uneven_strap/$lef"
awk '
  /^  PIN VDD$/ { supply = 1 }
  supply && $1 == "RECT" && !moved { $2 = sprintf("%.3f", $2 + 0.5); $4 = sprintf("%.3f", $4 + 0.5); $0 = "        " $0; moved = 1 }
  { print }
' "$views/$lef" > "$work/uneven_strap/$lef"
expect_fail uneven_strap "VDD straps are not at a uniform pitch"

# Drop the time unit from the SS view
make_case no_time_unit
rm "$work/no_time_unit/$lib_ss"
grep -v 'time_unit' "$views/$lib_ss" > "$work/no_time_unit/$lib_ss"
expect_fail no_time_unit "gives no time_unit"

# Cut the FF view off halfway
make_case truncated
rm "$work/truncated/$lib_ff"
head -n $(($(wc -l < "$views/$lib_ff") / 2)) "$views/$lib_ff" > "$work/truncated/$lib_ff"
expect_fail truncated "is not closed"

# Rename the latest clock tree path of the FF view
make_case no_tree_path
rm "$work/no_tree_path/$lib_ff"
sed 's/max_clock_tree_path/max_tree_path/' "$views/$lib_ff" > "$work/no_tree_path/$lib_ff"
expect_fail no_tree_path "clk has 0 max_clock_tree_path arcs"

# End an output table below the 5 fF load
make_case load_outside_index
cp --remove-destination "$cases/load_outside_index.lib" "$work/load_outside_index/$lib_ss"
expect_fail load_outside_index "output rise of iss_ready: the load point 5.5 lies outside its index"

if [ $failed -eq 0 ]; then
  echo "summarize_views_bad: good views passed and every broken case failed"
  exit 0
fi
echo "summarize_views_bad: $failed cases FAILED"
exit 1
