#!/usr/bin/env bash
# Each mutation of the abstract must make scripts/check_abstract_lef.tcl fail
# on its own item, which the unchanged abstract passes.
set -uo pipefail
cd "$(dirname "$0")/../.."

export FINAL_DEF="${FINAL_DEF:-${BUILD_DIR:-build}/flow/final/lae.def}"
abstract="${ABSTRACT_LEF:-${BUILD_DIR:-build}/views/frozen/lae.lef}"
work="${WORK_DIR:-${BUILD_DIR:-build}/tests/abstract_check}"
mkdir -p "$work"

check() {
  ABSTRACT_LEF="$1" openroad -exit -no_init scripts/check_abstract_lef.tcl > "$2" 2>&1
}

# rewrites the M7 group of the OBS section
mutate() {
  awk -v mutation="$1" '
    function clip(value) { return value < 0 ? 0 : (value > width ? width : value) }
    $1 == "SIZE" { width = $2; height = $4 }
    $1 == "OBS" { in_obs = 1 }
    in_obs && $1 == "END" { in_obs = 0; in_layer = 0 }
    in_obs && $1 == "LAYER" {
      in_layer = ($2 == "M7")
      if (in_layer && mutation == "wide_rule") { print "    LAYER M7 ;"; next }
      if (in_layer && mutation == "full_layer") { print; printf "     RECT  0 0 %s %s ;\n", width, height; next }
    }
    in_layer && $1 == "RECT" {
      if (mutation == "full_layer") next
      if (mutation == "narrow_channels") { printf "     RECT  %.4f %s %.4f %s ;\n", clip($2 - 0.004), $3, clip($4 + 0.004), $5; next }
      if (mutation == "shrunk_strips") { printf "     RECT  %.4f %s %.4f %s ;\n", $2 + 0.004, $3, $4 - 0.004, $5; next }
    }
    { print }
  ' "$abstract"
}

check "$abstract" "$work/unchanged.log"
if ! grep -q '^abstract check:' "$work/unchanged.log"; then
  echo "the check did not run on $abstract; see $work/unchanged.log"
  exit 1
fi

missed=0
for case in "full_layer open_tracks" "narrow_channels open_tracks" "shrunk_strips closed_metal" "wide_rule rule_width"; do
  set -- $case
  mutation=$1
  item=$2
  if grep -q "^FAIL $item:" "$work/unchanged.log"; then
    echo "missed $mutation: the unchanged abstract already fails $item"
    missed=$((missed + 1))
    continue
  fi
  mutate "$mutation" > "$work/$mutation.lef"
  if cmp -s "$abstract" "$work/$mutation.lef"; then
    echo "missed $mutation: the fault could not be made"
    missed=$((missed + 1))
    continue
  fi
  if check "$work/$mutation.lef" "$work/$mutation.log"; then
    echo "missed $mutation: the check passed"
    missed=$((missed + 1))
  elif grep -q "^FAIL $item:" "$work/$mutation.log"; then
    echo "caught $mutation: $(grep "^FAIL $item:" "$work/$mutation.log" | cut -c1-160)"
  else
    echo "missed $mutation: the check failed, but not on $item"
    missed=$((missed + 1))
  fi
done

echo "abstract check test: $missed missed"
[ "$missed" -eq 0 ]
