#!/usr/bin/env bash
# The moved-instance check must pass ECO layouts that leave 90% or more of
# the frozen cells in place and fail each fault below on its own item.
set -uo pipefail
cd "$(dirname "$0")/../.."
work="${WORK_DIR:-${BUILD_DIR:-build}/tests/eco_moved}"
rm -rf "$work"
mkdir -p "$work"

# A frozen layout of 20 logic cells, a memory, a tap and four fill cells.
# Each ECO layout is written from it by awk, which edits the cells named in
# its program and passes the rest.
cat > "$work/frozen.def" <<'LAYOUT'
VERSION 5.8 ;
DESIGN lae ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 26 ;
    - u_ram fakeram_256x64 + FIXED ( 20000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 12960 0 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 13014 0 ) N ;
    - FILLER_2 DECAPx2_ASAP7_75t_R + PLACED ( 13068 270 ) FS ;
    - FILLER_3 DECAPx4_ASAP7_75t_L + PLACED ( 13500 270 ) FS ;
LAYOUT
for index in $(seq 0 19); do
  echo "    - cell_$index NAND2xp5_ASAP7_75t_R + PLACED ( $((540 + index * 540)) 540 ) N ;" >> "$work/frozen.def"
done
printf 'END COMPONENTS\nEND DESIGN\n' >> "$work/frozen.def"

# eco NAME AWK_PROGRAM: an ECO layout from the frozen one
eco() {
  awk "$2"' { print }' "$work/frozen.def" > "$work/$1.def"
}
eco same ''
eco one_moved '/- cell_3 / { sub(/\( 2160 540 \)/, "( 2214 540 )") }'
eco two_removed '/- cell_(4|5) / { next } /^COMPONENTS/ { $2 = 24 }'
eco swapped_in_place '/- cell_(1|2|3|4) / { sub(/NAND2xp5/, "NAND2x1") }'
eco fill_moved '/- FILLER_/ { sub(/\( 1[0-9]+ /, "( 30000 ") }'
eco three_moved '/- cell_(6|7|8) / { sub(/540 \) N/, "810 ) FS") }'
eco removed_and_moved '/- cell_9 / { next } /- cell_1[01] / { sub(/ N ;/, " FN ;") } /^COMPONENTS/ { $2 = 25 }'
eco macro_moved '/- u_ram / { sub(/20000/, "20054") } /- cell_1[23] / { sub(/540 \) N/, "1080 ) N") }'
eco unplaced '/- cell_1[4-6] / { sub(/\+ PLACED.*;/, ";") }'
eco units '/^UNITS/ { sub(/1000/, "2000") }'
eco short '/^END COMPONENTS/ { next }'

check() {
  python3 scripts/check_eco_moved.py "$work/frozen.def" "$1" > "$2" 2>&1
}

missed=0
for case in same one_moved two_removed swapped_in_place fill_moved; do
  if check "$work/$case.def" "$work/$case.log"; then
    echo "passed $case: $(grep '^PASS unmoved:' "$work/$case.log" | cut -c1-100)"
  else
    echo "missed $case: the check failed on a layout within the limit; see $work/$case.log"
    missed=$((missed + 1))
  fi
done

for case in "three_moved unmoved" "removed_and_moved unmoved" "macro_moved unmoved" "unplaced unmoved" \
    "units inputs" "short inputs" "no_such_layout inputs"; do
  set -- $case
  if check "$work/$1.def" "$work/$1.log"; then
    echo "missed $1: the check passed"
    missed=$((missed + 1))
  elif grep -q "^FAIL $2:" "$work/$1.log"; then
    echo "caught $1: $(grep "^FAIL $2:" "$work/$1.log" | cut -c1-100)"
  else
    echo "missed $1: the check failed, but not on $2"
    missed=$((missed + 1))
  fi
done

# fill that moved shows in the figure over every instance only
if ! grep -q "^with fill, decap and taps .* 84.62%" "$work/fill_moved.log"; then
  echo "missed fill_moved: the share over every instance is not 84.62%"
  missed=$((missed + 1))
fi

echo "moved check test: $missed missed"
[ "$missed" -eq 0 ]
