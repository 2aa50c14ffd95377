#!/usr/bin/env bash
# Each mutation must make scripts/check_floorplan.tcl fail on its own item,
# which the unchanged layout passes.
set -uo pipefail
cd "$(dirname "$0")/../.."

export PLACED_DEF="${PLACED_DEF:-${BUILD_DIR:-build}/flow/lae_placed.def}"
export NETLIST="${NETLIST:-${BUILD_DIR:-build}/flow/1_synth/lae.v}"
export SCAN_ORDER="${SCAN_ORDER:-${BUILD_DIR:-build}/flow/reports/scan_chain_order.txt}"
work="${WORK_DIR:-${BUILD_DIR:-build}/tests/floorplan_check}"
mkdir -p "$work"

check() {
  PLACED_DEF="$1" openroad -exit -no_init scripts/check_floorplan.tcl > "$2" 2>&1
}

check "$PLACED_DEF" "$work/unchanged.log"
if ! grep -q '^floorplan check:' "$work/unchanged.log"; then
  echo "the check did not run on $PLACED_DEF; see $work/unchanged.log"
  exit 1
fi

missed=0
for case in "macro_r180 macro_orientation" "pin_north pin_sides" "track_freed reserved_tracks" "sync_tail scan_chains" \
    "lockup_removed scan_clocks" "lockup_on_clk scan_clocks" "chain_cut scan_balance" \
    "array_in_read_data sad_read_data" "array_east sad_column"; do
  set -- $case
  mutation=$1
  item=$2
  if grep -q "^FAIL $item:" "$work/unchanged.log"; then
    echo "missed $mutation: the unchanged layout already fails $item"
    missed=$((missed + 1))
    continue
  fi
  if ! IN_DEF="$PLACED_DEF" OUT_DEF="$work/$mutation.def" MUTATION=$mutation \
      openroad -exit -no_init tests/floorplan_check/mutate.tcl > "$work/$mutation.mutate.log" 2>&1; then
    echo "missed $mutation: the fault could not be made; see $work/$mutation.mutate.log"
    missed=$((missed + 1))
    continue
  fi
  if check "$work/$mutation.def" "$work/$mutation.log"; then
    echo "missed $mutation: the check passed"
    missed=$((missed + 1))
  elif grep -q "^FAIL $item:" "$work/$mutation.log"; then
    echo "caught $mutation: $(grep "^FAIL $item:" "$work/$mutation.log" | cut -c1-160)"
  else
    echo "missed $mutation: the check failed, but not on $item"
    missed=$((missed + 1))
  fi
done

echo "floorplan check test: $missed missed"
[ "$missed" -eq 0 ]
