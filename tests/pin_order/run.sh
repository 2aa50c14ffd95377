#!/usr/bin/env bash
# Each fault in a small pinned DEF must make scripts/check_pin_order.tcl fail
# on its own item, which the unchanged DEF passes. Where the flow has written
# the pin order view of the routed layout, a copy of it with two pins
# swapped must fail as well.
set -uo pipefail
cd "$(dirname "$0")/../.."

viewer="${VIEWER:-openroad}"
work="${WORK_DIR:-${BUILD_DIR:-build}/tests/pin_order}"
groups=tests/pin_order/groups.tcl
mkdir -p "$work"

write_view() {
  IN_DEF="$1" OUT_CSV="$2" "$viewer" -exit -no_init flow/write_pin_order.tcl > "$2.log" 2>&1
}

check() {
  local log="$1"
  shift
  env "$@" "$viewer" -exit -no_init scripts/check_pin_order.tcl > "$log" 2>&1
}

# sets the position (PIN x y) or the layer (PIN layer) of pins in the DEF
mutate() {
  awk -v edits="$1" '
    BEGIN {
      count = split(edits, list, ";")
      for (i = 1; i <= count; i++) {
        split(list[i], words, " ")
        if (words[2] == "layer") { layer[words[1]] = words[3] } else { at[words[1]] = words[2] " " words[3] }
      }
    }
    $1 == "-" { pin = $2 }
    $1 == "+" && $2 == "LAYER" && (pin in layer) { sub(/LAYER [^ ]+/, "LAYER " layer[pin]) }
    $1 == "+" && $2 == "FIXED" && (pin in at) { sub(/\( [-0-9]+ [-0-9]+ \)/, "( " at[pin] " )") }
    { print }
  ' tests/pin_order/pins.def
}

missed=0
caught() {
  local name="$1" item="$2" log="$3"
  if grep -q "^pin order check: 0 failed" "$log"; then
    echo "missed $name: the check passed"
    missed=$((missed + 1))
  elif grep -q "^FAIL $item:" "$log"; then
    echo "caught $name: $(grep "^FAIL $item:" "$log" | head -1 | cut -c1-160)"
  else
    echo "missed $name: the check failed, but not on $item; see $log"
    missed=$((missed + 1))
  fi
}

if ! write_view tests/pin_order/pins.def "$work/unchanged.csv"; then
  echo "the view could not be written; see $work/unchanged.csv.log"
  exit 1
fi
grep -v '^pin,' "$work/unchanged.csv" | awk -F, '{print $2, $4, $1, $3, $5, $6}' > "$work/report.txt"
if ! check "$work/unchanged.log" PIN_SETTINGS=$groups PIN_REPORT="$work/report.txt" \
    PIN_VIEWS="$work/unchanged.csv $work/unchanged.csv"; then
  echo "the unchanged DEF fails the check; see $work/unchanged.log"
  exit 1
fi

# faults in the layout, each read back from its own DEF
for case in "swapped groups m_axi_arid[0] 2192 42;m_axi_arid[1] 2000 42" \
    "other_edge groups presetn 9384 11988" \
    "wrong_layer groups clk layer M4"; do
  name=${case%% *}
  rest=${case#* }
  item=${rest%% *}
  mutate "${rest#* }" > "$work/$name.def"
  if cmp -s tests/pin_order/pins.def "$work/$name.def"; then
    echo "missed $name: the fault could not be made"
    missed=$((missed + 1))
    continue
  fi
  if ! write_view "$work/$name.def" "$work/$name.csv"; then
    echo "missed $name: the view could not be written; see $work/$name.csv.log"
    missed=$((missed + 1))
    continue
  fi
  check "$work/$name.log" PIN_SETTINGS=$groups PIN_VIEWS="$work/$name.csv"
  caught "$name" "$item" "$work/$name.log"
done

# a pin moved along its edge keeps the order but not the other database's position
mutate "rst_n 9384 11958" > "$work/moved.def"
write_view "$work/moved.def" "$work/moved.csv"
check "$work/moved.log" PIN_SETTINGS=$groups PIN_VIEWS="$work/unchanged.csv $work/moved.csv"
caught moved views "$work/moved.log"

awk '$3 == "clk" { $5 = $5 + 0.192 } { print }' "$work/report.txt" > "$work/report_moved.txt"
check "$work/report_moved.log" PIN_SETTINGS=$groups PIN_REPORT="$work/report_moved.txt" PIN_VIEWS="$work/unchanged.csv"
caught report_moved report "$work/report_moved.log"

check "$work/no_view.log" PIN_SETTINGS=$groups PIN_VIEWS="$work/unchanged.csv $work/absent.csv"
caught no_view inputs "$work/no_view.log"

# the routed layout's own view, with its second and third pins swapped
view="${PIN_VIEW:-${BUILD_DIR:-build}/views/frozen/lae_pin_order.csv}"
if [ -f "$view" ]; then
  report="${PIN_REPORT:-${BUILD_DIR:-build}/flow/reports/pin_order.txt}"
  check "$work/layout.log" PIN_REPORT="$report" PIN_VIEWS="$view"
  if ! grep -q "^pin order check: 0 failed" "$work/layout.log"; then
    echo "the view of the layout fails the check; see $work/layout.log"
    missed=$((missed + 1))
  fi
  awk -F, -v OFS=, 'NR == FNR { if (FNR == 3) first = $1; if (FNR == 4) second = $1; next }
    FNR == 3 { $1 = second } FNR == 4 { $1 = first } { print }' "$view" "$view" > "$work/layout_swapped.csv"
  check "$work/layout_swapped.log" PIN_REPORT="$report" PIN_VIEWS="$view $work/layout_swapped.csv"
  caught layout_swapped groups "$work/layout_swapped.log"
else
  echo "no view of the routed layout at $view; only the small DEF was tried"
fi

echo "pin order check test: $missed missed"
[ "$missed" -eq 0 ]
