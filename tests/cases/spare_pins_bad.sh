#!/usr/bin/env bash
# usage: tests/cases/spare_pins_bad.sh ROUTED_DB OUT, OUT a new folder
# Passes only when scripts/spare_pins.tcl refuses a copy of the routed
# database with one other net's Metal2 wire drawn over a spare's input pin,
# names that net and pin, and still accepts a tie net's own wire drawn over
# another spare pin.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
[ $# -eq 2 ] || { echo "usage: $0 ROUTED_DB OUT" >&2; exit 2; }
database=$(realpath -e "$1")
[ ! -e "$2" ] || { echo "$2 exists already" >&2; exit 2; }
mkdir -p "$2"
out=$(realpath -e "$2")

check() {
  CHECK_DESIGN=$1 openroad -no_init -no_splash -exit "$root/scripts/spare_pins.tcl" > "$2" 2>&1
}

# the offenders of the routed database as it is
check "$database" "$out/routed.log" || true
grep -q '^\(pass\|FAIL\) spare_pins: ' "$out/routed.log" || { echo "the check gave no verdict on $database"; exit 1; }
grep '^covered ' "$out/routed.log" > "$out/routed.offenders" || true

# two tied spare pins that nothing covers yet: an unrelated signal wire on
# the first, the tie net's own wire on the second
cat > "$out/damage.tcl" <<'EOF'
read_db $::env(TEST_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set covered {}
foreach line [split [read [open $::env(TEST_OUT)/routed.offenders]] \n] {
  lappend covered [lindex $line 1]
}

set chosen {}
foreach inst [$block getInsts] {
  if { ![string match spare_*_nand [$inst getName]] && ![string match spare_*_nor [$inst getName]] } {
    continue
  }
  set iterm [$inst findITerm A]
  set pin "[$inst getName]/A"
  if { $pin ni $covered && [$iterm getNet] != "NULL" && [[$iterm getNet] getWire] != "NULL" } {
    lappend chosen $iterm
  }
  if { [llength $chosen] == 2 } {
    break
  }
}
if { [llength $chosen] < 2 } {
  puts "no two uncovered tied spare pins"
  exit 1
}

set other ""
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && ![$net isSpecial] && [$net getWire] != "NULL" \
         && ![string match spare_* [$net getName]] } {
    set other $net
    break
  }
}

# a Metal2 segment across the pin's first shape, on the manufacturing grid
proc draw { net iterm } {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  lassign [lindex [$iterm getGeometries] 0] layer rect
  set x [expr { ([$rect xMin] + [$rect xMax]) / 2 / $grid * $grid }]
  set margin [expr { [[ord::get_db_block] getDbUnitsPerMicron] / 2 }]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [[[ord::get_db] getTech] findLayer Metal2] ROUTED
  $encoder addPoint $x [expr { [$rect yMin] - $margin }]
  $encoder addPoint $x [expr { [$rect yMax] + $margin }]
  $encoder end
}
lassign $chosen foreign own
draw $other $foreign
draw [$own getNet] $own
puts "drew [$other getName] over [[$foreign getInst] getName]/A"
puts "drew tie [[$own getNet] getName] over [[$own getInst] getName]/A"
write_db $::env(TEST_OUT)/covered.odb
EOF
TEST_DB=$database TEST_OUT=$out openroad -no_init -no_splash -exit "$out/damage.tcl" > "$out/damage.log" 2>&1 \
  || { echo "damaging the database failed, see $out/damage.log"; exit 1; }
read -r net pin < <(sed -n 's/^drew \(.*\) over \(.*\)$/\1 \2/p' "$out/damage.log" | grep -v '^tie ')
own_pin=$(sed -n 's/^drew tie .* over //p' "$out/damage.log")
[ -n "$net" ] && [ -n "$pin" ] && [ -n "$own_pin" ] || { echo "the damage named no net and pin"; exit 1; }

if check "$out/covered.odb" "$out/covered.log"; then
  echo "the check passed $net drawn over $pin"
  exit 1
fi
grep '^FAIL spare_pins: ' "$out/covered.log"
grep -qxF "covered $pin by $net on Metal2" "$out/covered.log" || { echo "the check did not name $net over $pin"; exit 1; }
if grep -q "^covered $own_pin by " "$out/covered.log"; then
  echo "the check counted the tie net's own wire over $own_pin"
  exit 1
fi
grep '^covered ' "$out/covered.log" | grep -vxF -f "$out/routed.offenders" > "$out/new.offenders" || true
[ "$(wc -l < "$out/new.offenders")" -eq 1 ] || { echo "the drawn wire gave $(wc -l < "$out/new.offenders") new offenders"; exit 1; }
echo "the check refuses $net over $pin and accepts the tie's own wire over $own_pin"
