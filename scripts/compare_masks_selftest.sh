#!/bin/bash
set -u
source_gds=${1:?usage: compare_masks_selftest.sh FINAL.gds [TOPCELL]}
top=${2:-seaward_me}
compare="$(cd "$(dirname "$0")" && pwd)/compare_masks.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# EDITED COPIES
if ! python3 - "$source_gds" "$top" "$work" <<'EOF'
import sys
import klayout.db as db

source, top_name, work = sys.argv[1:4]


def load():
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"no cell {top_name} in {source}")
    return layout, top


def free_box(layout, top, layer, datatype):
    # Look for a spot with no shape on the layer, because a box drawn over
    # existing shapes would leave the XOR empty and prove nothing.
    index = layout.layer(layer, datatype)
    die = top.bbox()
    size = int(0.2 / layout.dbu)
    step = int(1.0 / layout.dbu)
    for y in range(die.bottom + step, die.top - step, step):
        for x in range(die.left + step, die.right - step, step):
            box = db.Box(x, y, x + size, y + size)
            if top.begin_shapes_rec_touching(index, box).at_end():
                return index, box
    sys.exit(f"no free spot on {layer}/{datatype}")


layout, top = load()
index, box = free_box(layout, top, 30, 0)
top.shapes(index).insert(box)
layout.write(f"{work}/metal.gds")

layout, top = load()
index, box = free_box(layout, top, 7, 0)
top.shapes(index).insert(box)
layout.write(f"{work}/gate.gds")

layout, top = load()
gate = layout.find_layer(7, 0)
moved = None
for instance in top.each_inst():
    if not instance.is_regular_array() and not instance.cell.bbox_per_layer(gate).empty():
        moved = instance
        break
if moved is None:
    sys.exit("no standard cell instance with gate shapes")
moved.transform(db.Trans(db.Vector(40, 0)))
layout.write(f"{work}/moved.gds")
print(f"moved {moved.cell.name} by 40 dbu")

layout, top = load()
top.shapes(layout.layer(200, 0)).insert(db.Box(0, 0, 400, 400))
layout.write(f"{work}/unmapped.gds")
EOF
then
  echo "FAIL masks selftest: cannot build the edited copies of $source_gds"
  exit 1
fi
head -c 1000000 "$source_gds" > "$work/truncated.gds"

# CHECKS
failed=0

run() {
  local name=$1 changed=$2
  python3 "$compare" --base "$source_gds" --changed "$changed" --top "$top" \
    --out "$work/$name.txt" > "$work/$name.log" 2>&1
  status=$?
  differing=$(awk '$1 == "differs" { print $2 }' "$work/$name.log" | tr '\n' ' ' | sed 's/ $//')
}

expect() {
  local name=$1 want_status=$2 want_layers=$3 want_text=$4
  if [ "$status" != "$want_status" ]; then
    echo "FAIL masks selftest $name: exit $status, expected $want_status"
    sed 's/^/  /' "$work/$name.log"
    failed=1
  elif [ "$want_layers" != "*" ] && [ "$differing" != "$want_layers" ]; then
    echo "FAIL masks selftest $name: differing layers '$differing', expected '$want_layers'"
    failed=1
  elif ! grep -q -- "$want_text" "$work/$name.log"; then
    echo "FAIL masks selftest $name: no '$want_text' in the output"
    sed 's/^/  /' "$work/$name.log"
    failed=1
  else
    echo "PASS masks selftest $name: exit $status${differing:+, differing $differing}"
  fi
}

run same "$source_gds"
expect same 0 "" "PASS masks: no layer differs"

run metal "$work/metal.gds"
expect metal 0 "30/0" "PASS masks: only metal and via layers differ: M3 drawing (30/0)$"

run gate "$work/gate.gds"
expect gate 1 "7/0" "FAIL masks: base layers differ: Gate drawing (7/0)$"

run moved "$work/moved.gds"
expect moved 1 "*" "FAIL masks: base layers differ: .*Gate drawing (7/0)"

run missing "$work/absent.gds"
expect missing 2 "" "ERROR masks: cannot open"

run truncated "$work/truncated.gds"
expect truncated 2 "" "ERROR masks: cannot read"

run unmapped "$work/unmapped.gds"
expect unmapped 2 "" "ERROR masks: layer 200/0 is not in the kit layer map"

python3 "$compare" --base "$source_gds" --changed "$source_gds" --top no_such_cell \
  --out "$work/top.txt" > "$work/top.log" 2>&1
status=$?
differing=""
expect top 2 "" "ERROR masks: .* has no cell no_such_cell"

exit $failed
