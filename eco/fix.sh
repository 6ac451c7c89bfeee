#!/usr/bin/env bash
# usage: eco/fix.sh, with the flow's settings in the environment and
# BUILD_DIR, ECO_KIT and FIX_START set by make
set -euo pipefail
cd "$(dirname "$0")/.."

build=$BUILD_DIR
work=$build/fix
rm -rf "$work"
mkdir -p "$work" "$build/reports" "$build/final"
openroad="openroad -no_init -no_splash -exit -threads $NUM_CORES"

# revision B's patch on spare cell types
FIX_PATCH=$work/patch.v yosys -c eco/revb/patch_synth.tcl > "$work/patch_synth.log"

# Mapping onto the spares, and the changed nets routed with every other net
# held. Where a held wire covers a chosen spare's pin, routing ends with
# violations (eco/fix_avoid.tcl reads them). A held signal net in them is
# routed again with the changed ones in every later attempt; where a held
# clock or supply net blocks a spare's pin, the patch is mapped again without
# that spare.
: > "$work/avoid.txt"
: > "$work/release.txt"
attempt=0
remap=1
while true; do
  attempt=$((attempt + 1))
  if [ $remap -eq 1 ]; then
    FIX_DB=$FIX_START FIX_PATCH=$work/patch.v FIX_OUT=$work/mapped.odb FIX_AVOID=$work/avoid.txt \
      FIX_TABLE=$build/reports/spare_map.txt FIX_NETS=$work/nets.txt \
      $openroad eco/fix_map.tcl
  fi
  sort -u "$work/nets.txt" "$work/release.txt" > "$work/route_nets.txt"
  rm -rf "$work/route"
  if ROUTE_DB=$work/mapped.odb ROUTE_NETS=$work/route_nets.txt ROUTE_OUT=$work/routed.odb \
       ROUTE_WORK=$work/route ROUTE_THREADS=$NUM_CORES \
       $openroad eco/route_held.tcl; then
    break
  fi
  if [ $attempt -eq 5 ]; then
    echo "fix: the changed nets did not route cleanly in five attempts" >&2
    exit 1
  fi
  released=$(wc -l < "$work/release.txt")
  avoided=$(wc -l < "$work/avoid.txt")
  FIX_MAPPED=$work/mapped.odb FIX_DRC=$work/route/route_drc.rpt FIX_NETS=$work/nets.txt \
    FIX_AVOID=$work/avoid.txt FIX_RELEASE=$work/release.txt \
    $openroad eco/fix_avoid.tcl
  if [ "$(wc -l < "$work/avoid.txt")" -gt "$avoided" ]; then
    remap=1
  elif [ "$(wc -l < "$work/release.txt")" -gt "$released" ]; then
    remap=0
  else
    echo "fix: attempt $attempt failed, and its violations name no spare or held net not yet dealt with" >&2
    exit 1
  fi
  echo "fix: attempt $attempt failed, next $([ $remap -eq 1 ] && echo "maps the patch again" || echo "routes held nets again")"
done
echo "fix: routed in attempt $attempt"
cp "$work/route/violations.txt" "$work/route_violations.txt"
cp "$work/release.txt" "$build/reports/fix_released_nets.txt"

# extraction and timing of the routed change
FIX_ROUTED=$work/routed.odb $openroad eco/fix_finish.tcl

# A net of the change that breaks a slew or capacitance limit takes a spare
# buf_4 and is routed again.
if grep -q VIOLATED "$build/reports/fix_electrical.rpt"; then
  FIX_ROUTED=$work/routed.odb FIX_REPORT=$build/reports/fix_electrical.rpt FIX_OUT=$work/buffers.odb \
    FIX_BUFFER_NETS=$work/buffer_nets.txt \
    $openroad eco/fix_buffers.tcl
  cp "$work/buffer_nets.txt" "$build/reports/fix_buffer_nets.txt"
  cp "$build/reports/fix_electrical.rpt" "$build/reports/fix_electrical_before_buffers.rpt"
  rm -rf "$work/route_buffers"
  ROUTE_DB=$work/buffers.odb ROUTE_NETS=$work/buffer_nets.txt ROUTE_OUT=$work/routed_buffers.odb \
    ROUTE_WORK=$work/route_buffers ROUTE_THREADS=$NUM_CORES \
    $openroad eco/route_held.tcl
  mv "$work/routed_buffers.odb" "$work/routed.odb"
  cp "$work/route_buffers/violations.txt" "$work/route_violations.txt"
fi

# Antenna repair by rule (eco/fix_antennas.tcl), then a route of the nets it
# names, every other net held as before. A net that the round's route leaves
# over the ratio takes the next remedy in the following round.
rm -f "$work/raised.txt" "$build/reports/fix_antennas.txt"
: > "$build/reports/fix_antenna_nets.txt"
touch "$build/reports/fix_antennas.txt"
for round in 1 2 3; do
  FIX_ROUTED=$work/routed.odb FIX_OUT=$work/antennas.odb FIX_ANTENNA_NETS=$work/antenna_nets.txt \
    FIX_RAISED=$work/raised.txt FIX_ANTENNA_LOG=$build/reports/fix_antennas.txt FIX_ROUND=$round \
    $openroad eco/fix_antennas.tcl
  [ -s "$work/antenna_nets.txt" ] || break
  cat "$work/antenna_nets.txt" >> "$build/reports/fix_antenna_nets.txt"
  : > "$work/antenna_release.txt"
  for attempt in 1 2; do
    cat "$work/antenna_nets.txt" "$work/antenna_release.txt" > "$work/antenna_route_nets.txt"
    rm -rf "$work/route_antennas"
    if ROUTE_DB=$work/antennas.odb ROUTE_NETS=$work/antenna_route_nets.txt ROUTE_OUT=$work/routed_antennas.odb \
         ROUTE_WORK=$work/route_antennas ROUTE_THREADS=$NUM_CORES ROUTE_RAISE=$work/raised.txt \
         $openroad eco/route_held.tcl; then
      mv "$work/routed_antennas.odb" "$work/routed.odb"
      cp "$work/route_antennas/violations.txt" "$work/route_violations.txt"
      cat "$work/antenna_release.txt" >> "$build/reports/fix_released_nets.txt"
      break
    fi
    if [ $attempt -eq 2 ]; then
      echo "fix: the antenna nets of round $round did not route cleanly" >&2
      exit 1
    fi
    FIX_MAPPED=$work/antennas.odb FIX_DRC=$work/route_antennas/route_drc.rpt FIX_NETS=$work/antenna_nets.txt \
      FIX_AVOID=$work/antenna_avoid.txt FIX_RELEASE=$work/antenna_release.txt \
      $openroad eco/fix_avoid.tcl
  done
done
cp "$work/raised.txt" "$build/reports/fix_raised_nets.txt" 2>/dev/null || : > "$build/reports/fix_raised_nets.txt"

# extraction, timing and views of the result, then the stage's own gate: a
# violation that the stage leaves stops make here
FIX_ROUTED=$work/routed.odb FIX_VIOLATIONS=$work/route_violations.txt $openroad eco/fix_finish.tcl
tclsh eco/fix_gate.tcl "$build/reports/fix.txt"
