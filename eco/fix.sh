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
# held. Where a held signal wire covers a chosen spare's pin, routing ends
# with violations. The next attempt then routes those few held nets again
# with the changed ones, or, where the violations name no held signal net
# not yet released, maps the patch away from the islands at fault.
: > "$work/avoid.txt"
: > "$work/release.txt"
attempt=0
remap=1
while true; do
  attempt=$((attempt + 1))
  if [ $remap -eq 1 ]; then
    : > "$work/release.txt"
    FIX_DB=$FIX_START FIX_PATCH=$work/patch.v FIX_OUT=$work/mapped.odb FIX_AVOID=$work/avoid.txt \
      FIX_TABLE=$build/reports/spare_map.txt FIX_NETS=$work/nets.txt \
      $openroad eco/fix_map.tcl
  fi
  cat "$work/nets.txt" "$work/release.txt" > "$work/route_nets.txt"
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
  FIX_MAPPED=$work/mapped.odb FIX_DRC=$work/route/route_drc.rpt FIX_NETS=$work/nets.txt \
    FIX_AVOID=$work/avoid.txt FIX_RELEASE=$work/release.txt \
    $openroad eco/fix_avoid.tcl
  remap=$([ "$(wc -l < "$work/release.txt")" -gt "$released" ] && echo 0 || echo 1)
  echo "fix: attempt $attempt failed, next $([ $remap -eq 1 ] && echo "maps the patch again" || echo "releases held nets")"
done
echo "fix: routed in attempt $attempt"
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
fi

# A changed net that breaks the antenna rule takes a spare diode and is routed
# again, every other net held as before.
FIX_ROUTED=$work/routed.odb FIX_OUT=$work/diodes.odb FIX_DIODE_NETS=$work/diode_nets.txt \
  FIX_DIODE_REPORT=$work/antenna_before_diodes.rpt \
  $openroad eco/fix_diodes.tcl
cp "$work/diode_nets.txt" "$build/reports/fix_diode_nets.txt"
: > "$work/diode_release.txt"
for attempt in 1 2; do
  [ -s "$work/diode_nets.txt" ] || break
  cat "$work/diode_nets.txt" "$work/diode_release.txt" > "$work/diode_route_nets.txt"
  rm -rf "$work/route_diodes"
  if ROUTE_DB=$work/diodes.odb ROUTE_NETS=$work/diode_route_nets.txt ROUTE_OUT=$work/routed_diodes.odb \
       ROUTE_WORK=$work/route_diodes ROUTE_THREADS=$NUM_CORES \
       $openroad eco/route_held.tcl; then
    mv "$work/routed_diodes.odb" "$work/routed.odb"
    cat "$work/diode_release.txt" >> "$build/reports/fix_released_nets.txt"
    break
  fi
  if [ $attempt -eq 2 ]; then
    echo "fix: the diode nets did not route cleanly, so the result keeps its antenna violations" >&2
    break
  fi
  FIX_MAPPED=$work/diodes.odb FIX_DRC=$work/route_diodes/route_drc.rpt FIX_NETS=$work/diode_nets.txt \
    FIX_AVOID=$work/diode_avoid.txt FIX_RELEASE=$work/diode_release.txt \
    $openroad eco/fix_avoid.tcl
done

# extraction, timing and views of the result
FIX_ROUTED=$work/routed.odb $openroad eco/fix_finish.tcl
