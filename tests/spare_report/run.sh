#!/usr/bin/env bash
# Without the spare cluster whose loss most raises the worst distance, the
# layout must fail the spare report on reach and on nothing else.
# Usage: run.sh LAYOUT.def LEF...
set -uo pipefail
cd "$(dirname "$0")/../.."
layout="$1"
shift
lefs=("$@")
settings="${SPARE_SETTINGS:-flow/settings.tcl}"
work="${WORK_DIR:-${BUILD_DIR:-build}/tests/spare_report}"
rm -rf "$work"
mkdir -p "$work"

# report DEF NAME: NAME.txt and NAME.log in the work folder
report() {
  python3 scripts/report_spares.py --def "$1" --settings "$settings" --lef "${lefs[@]}" --report "$work/$2.txt" \
    > "$work/$2.log" 2>&1
}

# the unchanged layout must be within reach, or the test shows nothing
report "$layout" unchanged
if ! grep -q '^spare report:' "$work/unchanged.log"; then
  echo "spare report test: the report did not run on $layout; see $work/unchanged.log"
  exit 1
fi
if grep -q '^FAIL reach:' "$work/unchanged.log"; then
  echo "spare report test: the unchanged layout already fails reach"
  grep -m 3 '^FAIL reach:' "$work/unchanged.log"
  exit 1
fi

if ! python3 tests/spare_report/drop_cluster.py --def "$layout" --settings "$settings" --lef "${lefs[@]}" \
    --out "$work/dropped.def" > "$work/drop.log" 2>&1; then
  echo "spare report test: no cluster could be dropped"
  tail -3 "$work/drop.log"
  exit 1
fi
cat "$work/drop.log"

if report "$work/dropped.def" dropped; then
  echo "spare report test: the report passed on the layout without the cluster"
  exit 1
fi
verdict=$(tail -1 "$work/dropped.log")
if [ "$verdict" != "spare report: FAIL (reach)" ]; then
  echo "spare report test: the report failed for another reason"
  grep -E '^FAIL|^spare report|Error' "$work/dropped.log" | head -8
  exit 1
fi

# the report must find the worst distance that the drop predicted
kind=$(sed -n 's/.* after (\(.*\))$/\1/p' "$work/drop.log")
worst=$(sed -n 's/.*, \([0-9.]*\) um after .*/\1/p' "$work/drop.log")
line=$(grep "^FAIL reach: .* nearest $kind spare, worst $worst um" "$work/dropped.log")
if [ -z "$line" ]; then
  echo "spare report test: no reach failure of $kind at $worst um, as the drop predicted"
  grep '^FAIL reach:' "$work/dropped.log" | head -3
  exit 1
fi
echo "$line"
echo "spare report test: fails on reach without the cluster, as it must"
