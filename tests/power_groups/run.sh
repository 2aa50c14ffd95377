#!/usr/bin/env bash
# A missing, malformed or mismatched activity file or memory-use summary
# must make scripts/report_power_groups.tcl fail on its own item, and a
# memory gate's enable tied high must fail the edge check on that memory
# alone.
set -uo pipefail
cd "$(dirname "$0")/../.."

sta="${STA:-sta}"
build="${BUILD_DIR:-build}"
activity="${ACTIVITY:-$build/signoff/lae/activity/activity.tcl}"
work="${WORK_DIR:-${BUILD_DIR:-build}/tests/power_groups}"
mkdir -p "$work"

if [ ! -s "$activity" ]; then
  echo "no activity file at $activity; the sign-off run writes it"
  exit 1
fi

# run NAME ACTIVITY_FILE [VARIABLE=VALUE ...]: the frozen database with that activity
run() {
  local name=$1 activity_file=$2
  shift 2
  env "$@" DATABASE=frozen BUILD_DIR="$build" ACTIVITY="$activity_file" REPORT="$work/$name.txt" THREADS="${THREADS:-4}" \
    "$sta" -no_init -exit scripts/report_power_groups.tcl > "$work/$name.log" 2>&1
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

# memory-use summaries that disagree with the power run: one cycle longer,
# and one enabled cycle fewer than the current memory's clock-pin edges
memory_use="${MEMORY_USE:-${BUILD_DIR:-build}/memuse/workload.txt}"
if [ -s "$memory_use" ]; then
  awk '/^MEMORY_USE cycles / { $3 += 1 } { print }' "$memory_use" > "$work/longer_use.txt"
  run longer_use "$activity" MEMORY_USE="$work/longer_use.txt"
  verdict longer_use "workload: the power run has [0-9.]+ cycles of [a-z_]+ .*, memory-use [0-9]+$" $?

  awk '/^MEMORY_GATE u_sad.u_cur_mem / { $4 -= 1 } { print }' "$memory_use" > "$work/fewer_enabled.txt"
  run fewer_enabled "$activity" MEMORY_USE="$work/fewer_enabled.txt"
  verdict fewer_enabled "edges: u_sad\.u_cur_mem [0-9.]+ edges against [0-9]+ enabled and [0-9]+ wider of [0-9]+ cycles \(more than enabled and wider\)$" $?
else
  echo "missed memory-use cases: no summary at $memory_use; make report-power-test writes it"
  missed=$((missed + 1))
fi

# one gate's enable tied high; the memory's clock pin then runs at the full rate
tied_netlist="${TIED_NETLIST:-$work/tied/lae.v}"
tied_signoff="${TIED_SIGNOFF:-$work/tied/signoff}"
tied_memory="${TIED_MEMORY:-u_prop.u_band_mem0}"
if [ -s "$tied_netlist" ] && [ -s "$tied_signoff/activity/activity.tcl" ]; then
  run tied "$tied_signoff/activity/activity.tcl" NETLIST="$tied_netlist" SIGNOFF_REPORT="$tied_signoff/report.json"
  verdict tied "edges: ${tied_memory//./\\.} [0-9.]+ edges against [0-9]+ enabled and [0-9]+ wider of [0-9]+ cycles \\(full clock rate\\)$" $?
  grep '^edges ' "$work/tied.log" | sed 's/^/  /'
else
  echo "missed tied: no tied netlist or activity under $tied_netlist and $tied_signoff; make report-power-test builds them"
  missed=$((missed + 1))
fi

echo "power groups test: $missed missed"
[ "$missed" -eq 0 ]
