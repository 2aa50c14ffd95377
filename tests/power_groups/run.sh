#!/usr/bin/env bash
# A missing, malformed or mismatched activity file must make
# scripts/report_power_groups.tcl fail on its own item before any power is
# reported.
set -uo pipefail
cd "$(dirname "$0")/../.."

sta="${STA:-sta}"
build="${BUILD_DIR:-build}"
activity="${ACTIVITY:-$build/signoff/lae/activity/activity.tcl}"
work="${WORK_DIR:-build/tests/power_groups}"
mkdir -p "$work"

if [ ! -s "$activity" ]; then
  echo "no activity file at $activity; the sign-off run writes it"
  exit 1
fi

# run NAME ACTIVITY_FILE: the frozen database with that activity
run() {
  DATABASE=frozen BUILD_DIR="$build" ACTIVITY="$2" REPORT="$work/$1.txt" THREADS="${THREADS:-4}" \
    "$sta" -no_init -exit scripts/report_power_groups.tcl > "$work/$1.log" 2>&1
}

missed=0
verdict() {
  local name=$1 pattern=$2 status=$3
  if [ "$status" -eq 0 ]; then
    echo "missed $name: the script passed"
    missed=$((missed + 1))
  elif grep -q -E "^FAIL power groups frozen $pattern" "$work/$name.log"; then
    echo "caught $name: $(grep '^FAIL ' "$work/$name.log" | cut -c1-200)"
  else
    echo "missed $name: the script failed, but not on '$pattern'; see $work/$name.log"
    missed=$((missed + 1))
  fi
}

run missing "$work/no_such_activity.tcl"
verdict missing "inputs: .*no_such_activity.tcl is missing" $?

# one entry loses its duty
awk '/^set "::so::activity\(/ && !done { sub(/ [^ ]*\}$/, "}"); done = 1 } { print }' "$activity" > "$work/short_entry.tcl"
run short_entry "$work/short_entry.tcl"
verdict short_entry "activity: line [0-9]+ .* is no activity entry" $?

# every second entry names a pin that the netlist lacks
awk '/^set "::so::activity\(/ { if (count++ % 2) sub(/activity\(/, "activity(renamed.") } { print }' "$activity" \
  > "$work/renamed.tcl"
run renamed "$work/renamed.tcl"
verdict renamed "activity: .* annotates [0-9.]+% of [0-9]+ nets, below 95%" $?

echo "power groups test: $missed missed"
[ "$missed" -eq 0 ]
