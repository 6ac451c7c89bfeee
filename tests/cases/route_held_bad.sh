#!/usr/bin/env bash
# usage: tests/cases/route_held_bad.sh ROUTED_DB OUT, OUT a new folder, run
# with the settings of flow/config.mk in the environment
# Passes only when eco/route_held.tcl accepts a routed database against
# itself and refuses two results made from it: one in which three nets
# outside the list were routed again, and one in which a listed net is open
# and a fill cell has moved.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
[ $# -eq 2 ] || { echo "usage: $0 ROUTED_DB OUT" >&2; exit 2; }
database=$(realpath -e "$1")
[ ! -e "$2" ] || { echo "$2 exists already" >&2; exit 2; }
mkdir -p "$2"
out=$(realpath -e "$2")
threads=${ROUTE_THREADS:-4}

# two listed nets, three nets to route again, and the damaged copy
cat > "$out/damage.tcl" <<'EOF'
read_db $::env(TEST_DB)
set block [ord::get_db_block]
set candidates {}
foreach net [$block getNets] {
  set pins [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  if { [$net isSpecial] || [$net getSigType] != "SIGNAL" || [$net getWire] == "NULL" \
         || [$net getNonDefaultRule] != "NULL" || [llength [$net getBTerms]] > 0 || $pins < 2 || $pins > 5 } {
    continue
  }
  set box [[lindex [$net getITerms] 0] getBBox]
  set far 0
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set far -1
      break
    }
    set other [$iterm getBBox]
    set far [expr { max($far, abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])) }]
  }
  if { $far > 100 * [$block getDbUnitsPerMicron] } {
    lappend candidates [$net getName]
  }
}
set step [expr { [llength $candidates] / 6 }]
set chosen [lmap index {1 2 3 4 5} { lindex $candidates [expr { $index * $step }] }]
if { [llength [lsort -unique $chosen]] < 5 } {
  puts "only [llength $candidates] nets to choose from"
  exit 1
}
set file [open $::env(TEST_OUT)/listed.nets w]
puts $file [join [lrange $chosen 0 1] \n]
close $file
set file [open $::env(TEST_OUT)/reroute.nets w]
puts $file [join $chosen \n]
close $file
set file [open $::env(TEST_OUT)/held.nets w]
puts $file [join [lrange $chosen 2 4] \n]
close $file

# the first listed net keeps one segment of its wire
set net [$block findNet [lindex $chosen 0]]
set decoder [odb::dbWireDecoder]
$decoder begin [$net getWire]
set layer ""
set points {}
while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE && [llength $points] < 2 } {
  if { $opcode == $odb::dbWireDecoder_PATH } {
    set layer [$decoder getLayer]
    set points {}
  } elseif { $opcode == $odb::dbWireDecoder_POINT } {
    lappend points [$decoder getPoint]
  } elseif { $opcode != $odb::dbWireDecoder_RULE } {
    set points {}
  }
}
odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
foreach point $points {
  $encoder addPoint {*}$point
}
$encoder end

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sg13g2_fill_1" } {
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $x + 480 }] $y
    puts "moved [$inst getName]"
    break
  }
}
write_db $::env(TEST_OUT)/damaged.odb
EOF
TEST_DB=$database TEST_OUT=$out openroad -no_init -no_splash -exit "$out/damage.tcl" > "$out/damage.log" 2>&1 \
  || { echo "damaging the database failed, see $out/damage.log"; exit 1; }
moved=$(sed -n 's/^moved //p' "$out/damage.log")
open_net=$(head -1 "$out/listed.nets")
[ -n "$moved" ] || { echo "no fill cell to move"; exit 1; }

route_held() {
  local log=$1
  shift
  env ROUTE_DB="$database" ROUTE_WORK="$out/work" ROUTE_THREADS="$threads" "$@" \
    openroad -no_init -no_splash -exit -threads "$threads" "$root/eco/route_held.tcl" > "$out/$log" 2>&1
}

# the database against itself
route_held self.log ROUTE_STEP=check ROUTE_NETS="$out/listed.nets" ROUTE_OUT="$database" \
  || { echo "the comparison refuses the unchanged database"; grep '^FAIL' "$out/self.log"; exit 1; }

# three nets outside the list routed again
route_held reroute.log ROUTE_NETS="$out/reroute.nets" ROUTE_OUT="$out/rerouted.odb" \
  || { echo "routing five nets failed"; grep '^FAIL' "$out/reroute.log"; exit 1; }
if route_held rerouted.log ROUTE_STEP=check ROUTE_NETS="$out/listed.nets" ROUTE_OUT="$out/rerouted.odb"; then
  echo "the comparison passed three rerouted nets outside the list"
  exit 1
fi
sed -n 's/^FAIL net \(.*\) differs from the input$/\1/p' "$out/rerouted.log" > "$out/changed.nets"
[ -s "$out/changed.nets" ] || { echo "the comparison named no changed net"; exit 1; }
if grep -vxF -f "$out/held.nets" "$out/changed.nets"; then
  echo "the comparison named a net that was not routed again"
  exit 1
fi
echo "rerouted nets found: $(tr '\n' ' ' < "$out/changed.nets")"

# a listed net open and a fill cell moved
if route_held damaged.log ROUTE_STEP=check ROUTE_NETS="$out/listed.nets" ROUTE_OUT="$out/damaged.odb"; then
  echo "the comparison passed an open listed net and a moved fill cell"
  exit 1
fi
grep -qxF "FAIL fill $moved differs from the input" "$out/damaged.log" || { echo "the moved fill cell was not named"; exit 1; }
grep -qF "FAIL listed net $open_net is open" "$out/damaged.log" || { echo "the open net was not named"; exit 1; }
echo "the comparison refuses rerouted held nets, an open listed net and a moved fill cell"
