#!/usr/bin/env bash
# Each mutation must make scripts/check_targets.tcl fail on its own item,
# and the unchanged layout must pass every item.
set -uo pipefail
cd "$(dirname "$0")/../.."

export FINAL_DEF="${FINAL_DEF:-${BUILD_DIR:-build}/flow/final/lae.def}"
export NETLIST="${NETLIST:-${BUILD_DIR:-build}/flow/1_synth/lae.v}"
viewer="${VIEWER:-openroad}"
work="${WORK_DIR:-${BUILD_DIR:-build}/tests/targets_check}"
mkdir -p "$work"

# check NAME [VARIABLE=VALUE ...]: runs the check into $work/NAME
check() {
  local name=$1
  shift
  mkdir -p "$work/$name"
  env TARGETS_DIR="$work/$name" "$@" $viewer -exit -no_init scripts/check_targets.tcl > "$work/$name.log" 2>&1
  local status=$?
  rm -f "$work/$name"/*.spef
  return $status
}

if ! check unchanged; then
  echo "the unchanged layout does not pass; see $work/unchanged.log"
  grep -E '^FAIL ' "$work/unchanged.log"
  exit 1
fi

missed=0
verdict() {
  local mutation=$1 item=$2 status=$3
  if [ "$status" -eq 0 ]; then
    echo "missed $mutation: the check passed"
    missed=$((missed + 1))
  elif grep -q "^FAIL $item:" "$work/$mutation.log"; then
    echo "caught $mutation: $(grep "^FAIL $item:" "$work/$mutation.log" | cut -c1-200)"
  else
    echo "missed $mutation: the check failed, but not on $item"
    missed=$((missed + 1))
  fi
}

# a missing input fails before anything is measured
check netlist_missing NETLIST="$work/no_such_netlist.v"
verdict netlist_missing inputs $?

for case in "slvt_swap vt_mix" "core_shrunk utilization" "die_stretched outline" \
    "clock_moved port_skew_clk_SS" "clock_cut clock_arrival"; do
  set -- $case
  mutation=$1
  item=$2
  if ! IN_DEF="$FINAL_DEF" OUT_DEF="$work/$mutation.def" MUTATION=$mutation \
      $viewer -exit -no_init tests/targets_check/mutate.tcl > "$work/$mutation.mutate.log" 2>&1; then
    echo "missed $mutation: the fault could not be made; see $work/$mutation.mutate.log"
    missed=$((missed + 1))
    continue
  fi
  check $mutation FINAL_DEF="$work/$mutation.def"
  verdict $mutation $item $?
  rm -f "$work/$mutation.def"
done

echo "targets check test: $missed missed"
[ "$missed" -eq 0 ]
