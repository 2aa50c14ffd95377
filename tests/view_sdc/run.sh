#!/usr/bin/env bash
# A view SDC that leans on the flow or on sign-off's helper must make
# scripts/check_view_sdc.tcl fail on its sdc item, which the written view SDC
# passes.
set -uo pipefail
cd "$(dirname "$0")/../.."

sta="${STA:-sta}"
view_dir="${VIEW_DIR:-${BUILD_DIR:-build}/views/frozen}"
view="$view_dir/lae_func.sdc"
work="${WORK_DIR:-${BUILD_DIR:-build}/tests/view_sdc}"
mkdir -p "$work"

if [ ! -f "$view" ]; then
  echo "no view SDC at $view; make views-frozen writes it"
  exit 1
fi

check() {
  DATABASE=frozen MODE=func CORNER=ss VIEW_DIR="$view_dir" VIEW_SDC="$1" \
    SIGNOFF_REPORT="${SIGNOFF_REPORT:-${BUILD_DIR:-build}/signoff/lae/report.json}" THREADS="${THREADS:-2}" \
    "$sta" -no_init -exit scripts/check_view_sdc.tcl > "$2" 2>&1
}

# the written SDC gets past the sdc item, whatever its slack
check "$view" "$work/unchanged.log"
if grep -q '^FAIL .* sdc:' "$work/unchanged.log"; then
  echo "the view SDC itself fails: $(grep '^FAIL .* sdc:' "$work/unchanged.log" | cut -c1-160)"
  exit 1
elif ! grep -q -E '^(pass|FAIL) ' "$work/unchanged.log"; then
  echo "the check gave no verdict on $view; see $work/unchanged.log"
  exit 1
fi
echo "unchanged: $(grep -E '^(pass|FAIL) ' "$work/unchanged.log" | head -1 | cut -c1-160)"

missed=0
for case in "source:source /opt/signoff/sdc.tcl" \
    "clock_tree_built:if {\$::clock_tree_built} { set_propagated_clock [all_clocks] }" \
    "info_exists:if {[info exists tree]} { set_propagated_clock [all_clocks] }" \
    "env:set_load \$::env(OUTPUT_LOAD) [all_outputs]"; do
  name=${case%%:*}
  cp "$view" "$work/$name.sdc"
  echo "${case#*:}" >> "$work/$name.sdc"
  if check "$work/$name.sdc" "$work/$name.log"; then
    echo "missed $name: the check passed"
    missed=$((missed + 1))
  elif grep -q '^FAIL .* sdc:' "$work/$name.log"; then
    echo "caught $name: $(grep '^FAIL .* sdc:' "$work/$name.log" | cut -c1-160)"
  else
    echo "missed $name: the check failed, but not on the sdc item; see $work/$name.log"
    missed=$((missed + 1))
  fi
done

echo "view sdc check test: $missed missed"
[ "$missed" -eq 0 ]
