#!/usr/bin/env bash
# usage: tests/cases/handoff_damaged.sh FINAL_DIR GOOD_OUT BAD_OUT, BAD_OUT a new folder
# Copies a good hand-off of the level in FINAL_DIR with five faults, and
# passes only when the hand-off check refuses the copy and names each fault:
# cur_tvalid missing from the abstract and TopMetal1 obstructed, the slow
# model standing in for the fast one, VDD a plain input pin of the typical
# model, and the netlist with every cell standing in for the logic netlist.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
[ $# -eq 3 ] || { echo "usage: $0 FINAL_DIR GOOD_OUT BAD_OUT" >&2; exit 2; }
final=$(realpath -e "$1")
good=$(realpath -e "$2")
[ ! -e "$3" ] || { echo "$3 exists already" >&2; exit 2; }
mkdir -p "$3/run"
bad=$(realpath -e "$3")
database=$(ls "$final"/*.odb)
design=$(basename "$database" .odb)

for file in "$good"/"$design".*; do
  ln -s "$file" "$bad/$(basename "$file")"
done
cp "$good/run/$design.func.model.sdc" "$bad/run/"

# faults
rm "$bad/$design.lef" "$bad/$design.fast.lib" "$bad/$design.typical.lib" "$bad/$design.v"
awk -v die="$(awk '/^  SIZE /{ print $2, $4 }' "$good/$design.lef")" '
  /^  PIN cur_tvalid$/ { skip = 1 }
  skip && /^  END cur_tvalid$/ { skip = 0; next }
  skip { next }
  /^  OBS$/ { print; split(die, size, " "); print "    LAYER TopMetal1 ;"; print "     RECT  0 0 " size[1] " " size[2] " ;"; next }
  { print }' "$good/$design.lef" > "$bad/$design.lef"
sed "s/library (${design}_slow)/library (${design}_fast)/" "$good/$design.slow.lib" > "$bad/$design.fast.lib"
ln -s "$good/$design.physical.v" "$bad/$design.v"
perl -0pe 's/pg_pin\("VDD"\) \{\n\s*voltage_name : VDD;\n\s*pg_type : primary_power;\n\s*\}/pin("VDD") {\n      direction : input;\n      capacitance : 0.0000;\n    }/' \
  "$good/$design.typical.lib" > "$bad/$design.typical.lib"
if cmp -s "$good/$design.typical.lib" "$bad/$design.typical.lib"; then
  echo "the typical model has no VDD pg_pin to damage"
  exit 1
fi

status=0
HANDOFF_DATABASE=$database HANDOFF_DESIGN=$design HANDOFF_OUT=$bad \
  openroad -no_init -no_splash -exit "$root/flow/handoff_check.tcl" > "$bad/run/check.log" 2>&1 || status=$?
grep -E '^(pass|FAIL) ' "$bad/run/check.log" || true
if [ $status -eq 0 ]; then
  echo "the hand-off check passed a damaged hand-off"
  exit 1
fi
for name in lef_pins lef_obstructions clock_to_output liberty_typical netlist_logical; do
  grep -q "^FAIL $name: " "$bad/run/check.log" || { echo "the hand-off check did not name $name"; exit 1; }
done
echo "the hand-off check refuses the damaged hand-off"
