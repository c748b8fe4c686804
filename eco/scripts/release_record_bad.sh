#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# release_record_bad.sh : the release comparison must fail on spoiled files
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

python=${PYTHON_EXE:-python3}
level=element_partition
good=$(realpath "${MDBF_BUILD:-build}/$level") || { echo "no $level build folder"; exit 1; }
scratch=build/release_record_bad
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
files="1_synth.v 8_final.v 8_final_physical.v 8_final_func.sdc 8_final_shift.sdc 8_final.def 8_final.gds
  views/$level.lef"
for corner in $corners; do
  files="$files views/${level}_$corner.lib spef/$corner.spef"
done

rm -rf "$scratch"
mkdir -p "$scratch"

# Build folder of links to the good one, less the files named
mirror() {
  local folder=$scratch/$1/build
  shift
  mkdir -p "$folder/$level/views" "$folder/$level/spef"
  for file in $files; do
    [ -f "$good/$file" ] || { echo "missing $good/$file"; exit 1; }
    case " $* " in *" $file "*) continue ;; esac
    ln -s "$good/$file" "$folder/$level/$file"
  done
}

# Reference
# The reference is recorded from the unspoiled links, with a small source
# tree of its own, so that the test does not depend on the state of the
# checkout or on the build being release 1.3.
source=$scratch/source
mkdir -p "$source"
cp -r constraints designs design.json "$source/"
mirror good
$python scripts/release_record.py record --build "$scratch/good/build" --level $level --repo "$source" \
  --out "$scratch/reference.record" --run "unspoiled $level" > "$scratch/record.log" 2>&1 \
  || { cat "$scratch/record.log"; echo "could not record the reference"; exit 1; }

# Compare one case in the background, two jobs at a time
declare -A expects patterns
names=()
slot() {
  while [ "$(jobs -rp | wc -l)" -ge "$1" ]; do
    wait -n
  done
}
check() {
  local name=$1 record=${4:-$scratch/reference.record} repo=${5:-$source}
  names+=("$name")
  expects[$name]=$2
  patterns[$name]=$3
  slot 2
  ( $python scripts/release_record.py compare --build "$scratch/$name/build" --record "$record" --repo "$repo" \
      > "$scratch/$name.log" 2>&1
    echo $? > "$scratch/$name.status" ) &
}

# Judge one case by its exit status and its one flagged line
failures=0
judge() {
  local name=$1 expect=${expects[$1]} pattern=${patterns[$1]} log=$scratch/$1.log
  local status flagged summary
  status=$(cat "$scratch/$name.status" 2>/dev/null || echo none)
  flagged=$(grep -Ec "^(DIFFERENT|MISSING|added) " "$log")
  summary=$(grep -E "^release_record: ([0-9]+ items|error)" "$log" | tail -n 1)
  if [ "$expect" = pass ]; then
    if [ "$status" = 0 ] && grep -Eq "$pattern" "$log" && [ "$flagged" -le 1 ]; then
      echo "PASS $name: compare passed as it must ($summary)"
      return
    fi
  elif [[ "$status" =~ ^[1-9][0-9]*$ ]] && grep -Eq "$pattern" "$log" && [ "$flagged" -le 1 ]; then
    echo "PASS $name: compare failed as it must ($(grep -Em 1 "$pattern" "$log" | tr -s ' '))"
    return
  fi
  echo "FAIL $name: exit status $status, $flagged flagged line(s), see $log"
  failures=$((failures + 1))
}

# Unspoiled
check good pass "^release_record: .* 0 DIFFERENT, 0 MISSING, 0 inputs added: PASS$"

# GDS written again by KLayout
# New timestamp, and cells, layers, shapes and instances stored in reverse
# order. LayoutDiff must find it equal to the original.
mirror gds_rewritten 8_final.gds
slot 1
$python - "$good/8_final.gds" "$scratch/gds_rewritten/build/$level/8_final.gds" <<'EOF' || exit 1
import sys
import time

import klayout.db as db

original = db.Layout()
original.read(sys.argv[1])
copy = db.Layout()
copy.dbu = original.dbu
layers = {index: copy.layer(original.get_info(index)) for index in reversed(list(original.layer_indexes()))}
cells = list(original.each_cell())[::-1]
indexes = {cell.cell_index(): copy.create_cell(cell.name).cell_index() for cell in cells}
for cell in cells:
    target = copy.cell(indexes[cell.cell_index()])
    for index, layer in layers.items():
        for shape in reversed(list(cell.shapes(index).each())):
            added = target.shapes(layer).insert(shape)
            if shape.prop_id:
                added.set_properties(shape.properties())
    for instance in reversed(list(cell.each_inst())):
        array = instance.cell_inst.dup()
        array.cell_index = indexes[instance.cell_index]
        added = target.insert(array)
        if instance.prop_id:
            added.set_properties(instance.properties())
time.sleep(1)
copy.write(sys.argv[2])

written = db.Layout()
written.read(sys.argv[2])
if not db.LayoutDiff().compare(original, written):
    sys.exit("the rewritten GDS differs from the original")
if open(sys.argv[1], "rb").read() == open(sys.argv[2], "rb").read():
    sys.exit("the rewritten GDS is byte for byte the original")
EOF
check gds_rewritten pass "^release_record: .* 0 DIFFERENT, 0 MISSING, 0 inputs added: PASS$"

# SPEF with another date
mirror spef_date spef/slow_1p08V_125C.spef
sed '0,/^\*DATE /s/^\*DATE .*/*DATE "00:00:00 Thursday January 1, 2026"/' "$good/spef/slow_1p08V_125C.spef" \
  > "$scratch/spef_date/build/$level/spef/slow_1p08V_125C.spef"
cmp -s "$good/spef/slow_1p08V_125C.spef" "$scratch/spef_date/build/$level/spef/slow_1p08V_125C.spef" \
  && { echo "the SPEF date was not changed"; exit 1; }
check spef_date pass "^release_record: .* 0 DIFFERENT, 0 MISSING, 0 inputs added: PASS$"

# Input added
mirror input_added
cp -r "$source" "$scratch/input_added/source"
echo '{}' > "$scratch/input_added/source/designs/spare.json"
check input_added pass "^added +designs/spare.json " "" "$scratch/input_added/source"

# One byte of a Liberty view
# The first digit past the middle of the file is stepped by one.
mirror liberty_byte views/${level}_slow_1p08V_125C.lib
$python - "$good/views/${level}_slow_1p08V_125C.lib" "$scratch/liberty_byte/build/$level/views/${level}_slow_1p08V_125C.lib" <<'EOF' || exit 1
import sys

data = bytearray(open(sys.argv[1], "rb").read())
offset = len(data) // 2
while not chr(data[offset]).isdigit():
    offset += 1
data[offset] = ord(str((int(chr(data[offset])) + 1) % 10))
open(sys.argv[2], "wb").write(data)
EOF
check liberty_byte fail "^DIFFERENT +$level/views/${level}_slow_1p08V_125C.lib "

# One shape moved
# The first Metal1 (8/0) shape of the top cell is moved by 10 database units.
mirror gds_shape 8_final.gds
slot 1
$python - "$good/8_final.gds" "$scratch/gds_shape/build/$level/8_final.gds" <<'EOF' || exit 1
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
shapes = layout.top_cell().shapes(layout.find_layer(8, 0))
shape = next(iter(shapes.each()))
shape.transform(db.Trans(10, 0))
layout.write(sys.argv[2])
EOF
check gds_shape fail "^DIFFERENT +$level/8_final.gds +8/0 "

# GDS cut short
mirror gds_unreadable 8_final.gds
head -c 100000 "$good/8_final.gds" > "$scratch/gds_unreadable/build/$level/8_final.gds"
check gds_unreadable fail "^DIFFERENT +$level/8_final.gds +- .*unreadable"

# Missing SPEF
mirror spef_missing spef/typ_1p20V_25C.spef
check spef_missing fail "^MISSING +$level/spef/typ_1p20V_25C.spef "

# Input changed
mirror input_changed
cp -r "$source" "$scratch/input_changed/source"
echo "# spare" >> "$scratch/input_changed/source/constraints/$level.sdc"
check input_changed fail "^DIFFERENT +constraints/$level.sdc +input " "" "$scratch/input_changed/source"

# Record line that cannot be parsed
# A digest one character short, on the unspoiled build.
mirror record_line
sed '0,/^file /s/[0-9a-f]$//' "$scratch/reference.record" > "$scratch/record_line.record"
check record_line fail "^release_record: error: .* line [0-9]+: not a SHA-256 digest" "$scratch/record_line.record"

wait
for name in "${names[@]}"; do
  judge "$name"
done
if [ $failures -ne 0 ]; then
  echo "release_record_bad: $failures case(s) not as expected"
  exit 1
fi
echo "release_record_bad: every case as expected"
