#!/usr/bin/env bash
# The banned-instance check must pass the derivative's final layout and fail
# a copy of it with one flop and one gate swapped for banned masters.
set -uo pipefail
cd "$(dirname "$0")/../.."

final_def="${FINAL_DEF:-${BUILD_DIR:-build/lae24}/flow/final/lae.def}"
banned="${BANNED:-${BUILD_DIR:-build/lae24}/eco/kit/banned.txt}"
work="${WORK_DIR:-${BUILD_DIR:-build/lae24}/tests/banned_final}"
rm -rf "$work"
mkdir -p "$work"

check() {
  python3 scripts/check_eco_banned.py "$1" "$banned" > "$2" 2>&1
}

if ! check "$final_def" "$work/unchanged.log"; then
  echo "the final layout does not pass; see $work/unchanged.log"
  grep -E '^FAIL ' "$work/unchanged.log"
  exit 1
fi

# swap RULE OUT: the first component whose master has a banned twin under
# RULE takes that twin; a flop keeps its name and drive on SLVT, a gate keeps
# its threshold and becomes the first four-input AOI or OAI of the list
swap() {
  python3 - "$final_def" "$banned" "$1" "$2" <<'SWAP'
import re
import sys

def_path, banned_path, rule, out_path = sys.argv[1:]
banned = {}
for line in open(banned_path):
    words = line.split("#")[0].split()
    if len(words) == 2:
        banned[words[0]] = words[1]

def twin(master):
    found = re.match(r"(\w+)_ASAP7_75t_(L|R|SL)$", master)
    if not found:
        return None
    name, vt = found.groups()
    if rule == "slvt_flop":
        candidate = name + "_ASAP7_75t_SL"
        return candidate if vt != "SL" and banned.get(candidate) == rule else None
    if not re.match(r"(AOI|OAI)\d", name):
        return None
    gates = sorted(m for m, r in banned.items() if r == rule and m.endswith("_ASAP7_75t_" + vt))
    return gates[0] if gates else None

component = re.compile(r"^(\s*-\s+\S+\s+)(\S+)(\s.*)$")
in_components = False
swapped = None
with open(def_path) as source, open(out_path, "w") as out:
    for line in source:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components and swapped is None:
            parts = component.match(line)
            if parts and twin(parts.group(2)):
                swapped = "%s from %s to %s" % (parts.group(1).split()[1], parts.group(2), twin(parts.group(2)))
                line = parts.group(1) + twin(parts.group(2)) + parts.group(3) + "\n"
        out.write(line)
if swapped is None:
    sys.exit("no component of %s has a twin under %s" % (def_path, rule))
print("swapped " + swapped)
SWAP
}

missed=0
for rule in slvt_flop aoi_oai_4; do
  if ! swap $rule "$work/$rule.def" > "$work/$rule.swap.log" 2>&1; then
    echo "missed $rule: the fault could not be made; see $work/$rule.swap.log"
    missed=$((missed + 1))
    continue
  fi
  if check "$work/$rule.def" "$work/$rule.log"; then
    echo "missed $rule: the check passed"
    missed=$((missed + 1))
  elif grep -q '^FAIL banned: 1 instances' "$work/$rule.log" && grep -q "^$rule  *1$" "$work/$rule.log"; then
    echo "caught $rule: $(cat "$work/$rule.swap.log"), $(grep '^FAIL banned:' "$work/$rule.log")"
  else
    echo "missed $rule: the check failed, but not on one $rule instance"
    missed=$((missed + 1))
  fi
  rm -f "$work/$rule.def"
done

echo "banned check test: $missed missed"
[ "$missed" -eq 0 ]
