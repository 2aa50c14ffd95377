#!/usr/bin/env bash
# The banned-instance check must pass a layout without banned masters and
# fail each fault below on its own item.
set -uo pipefail
cd "$(dirname "$0")/../.."
work="${WORK_DIR:-${BUILD_DIR:-build}/tests/eco_banned}"
rm -rf "$work"
mkdir -p "$work"

cat > "$work/banned.txt" <<'LIST'
# a hand-made list in the kit update's format
DFFHQNx1_ASAP7_75t_SL slvt_flop
SDFHx2_ASAP7_75t_SL slvt_flop
AOI22x1_ASAP7_75t_R aoi_oai_4
OAI22x1_ASAP7_75t_L aoi_oai_4
LIST
echo "# nothing banned" > "$work/empty.txt"
printf 'AOI22x1_ASAP7_75t_R\n' > "$work/malformed.txt"

# layout NAME MASTER...: a DEF with one placed instance of each master
layout() {
  local name=$1
  shift
  {
    echo "VERSION 5.8 ;"
    echo "DESIGN lae ;"
    echo "UNITS DISTANCE MICRONS 1000 ;"
    echo "DIEAREA ( 0 0 ) ( 20000 20000 ) ;"
    echo "COMPONENTS $# ;"
    local index=0
    for master in "$@"; do
      echo "    - cell_$index $master + PLACED ( $((index * 540)) 1080 ) N ;"
      index=$((index + 1))
    done
    echo "END COMPONENTS"
    echo "END DESIGN"
  } > "$work/$name.def"
}

# the last logic master only begins like a banned one
allowed="DFFHQNx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L AO22x1_ASAP7_75t_R INVx1_ASAP7_75t_R OA22x2_ASAP7_75t_L
  AOI21x1_ASAP7_75t_R OAI22x1_ASAP7_75t_SLX FILLER_ASAP7_75t_R TAPCELL_ASAP7_75t_L"
layout clean $allowed
layout slvt_flop $allowed DFFHQNx1_ASAP7_75t_SL
layout scan_flop $allowed SDFHx2_ASAP7_75t_SL
layout aoi $allowed AOI22x1_ASAP7_75t_R
layout oai $allowed OAI22x1_ASAP7_75t_L
sed 's/COMPONENTS 9 ;/COMPONENTS 10 ;/' "$work/clean.def" > "$work/short.def"
grep -v COMPONENTS "$work/clean.def" > "$work/no_components.def"

check() {
  python3 scripts/check_eco_banned.py "$1" "$2" > "$3" 2>&1
}

if ! check "$work/clean.def" "$work/banned.txt" "$work/clean.log"; then
  echo "the clean layout does not pass; see $work/clean.log"
  exit 1
fi

missed=0
for case in "slvt_flop banned.txt banned" "scan_flop banned.txt banned" "aoi banned.txt banned" \
    "oai banned.txt banned" "clean empty.txt inputs" "clean malformed.txt inputs" "clean no_list.txt inputs" \
    "short banned.txt inputs" "no_components banned.txt inputs" "no_layout banned.txt inputs"; do
  set -- $case
  log="$work/$1-${2%.txt}.log"
  if check "$work/$1.def" "$work/$2" "$log"; then
    echo "missed $1 with $2: the check passed"
    missed=$((missed + 1))
  elif grep -q "^FAIL $3:" "$log"; then
    echo "caught $1 with $2: $(grep "^FAIL $3:" "$log" | cut -c1-120)"
  else
    echo "missed $1 with $2: the check failed, but not on $3"
    missed=$((missed + 1))
  fi
done

echo "banned check test: $missed missed"
[ "$missed" -eq 0 ]
