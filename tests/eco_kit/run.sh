#!/usr/bin/env bash
# Each faulty copy must make eco/kit_check.py fail on its own item, which the
# good copy passes.
set -uo pipefail
cd "$(dirname "$0")/../.."

inputs="${ECO_KIT_INPUTS:-${BUILD_DIR:-build}/eco/hash/kit_inputs.txt}"
good="${ECO_KIT:-${BUILD_DIR:-build}/eco/kit}"
scale="${ECO_CAP_SCALE:?}"
read -r -a layers <<< "${ECO_CAP_LAYERS:?}"
work="${WORK_DIR:-${BUILD_DIR:-build}/tests/eco_kit}"
mkdir -p "$work"

check() {
  python3 eco/kit_check.py "$inputs" "$1" "$scale" "${layers[@]}" > "$2" 2>&1
}

if ! check "$good" "$work/good.log" || ! grep -q '^eco kit check: PASS' "$work/good.log"; then
  echo "the good copy does not pass; see $work/good.log"
  exit 1
fi
echo "good copy: $(grep -c '^PASS ' "$work/good.log") items pass"

missed=0
for case in rules_unscaled rules_twice rules_m1 rules_resistance \
    layer_rc_unscaled layer_rc_twice layer_rc_m1 layer_rc_resistance liberty_missing liberty_extra; do
  item=${case%_*}
  if ! python3 tests/eco_kit/mutate.py "$case" "$inputs" "$good" "$work/$case" "$scale" "${layers[@]}" \
      > "$work/$case.mutate.log" 2>&1; then
    echo "missed $case: the fault could not be made; see $work/$case.mutate.log"
    missed=$((missed + 1))
    continue
  fi
  if check "$work/$case" "$work/$case.log"; then
    echo "missed $case: the check passed"
    missed=$((missed + 1))
  elif grep -q "^FAIL $item:" "$work/$case.log"; then
    echo "caught $case: $(grep -A1 "^FAIL $item:" "$work/$case.log" | tail -1 | sed 's/^ *//' | cut -c1-150)"
  else
    echo "missed $case: the check failed, but not on $item"
    missed=$((missed + 1))
  fi
  rm -rf "${work:?}/$case"
done

echo "eco kit check test: $missed missed"
[ "$missed" -eq 0 ]
