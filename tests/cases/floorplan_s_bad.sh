#!/usr/bin/env bash
# usage: tests/cases/floorplan_s_bad.sh FOLDER OUT, OUT a new folder, run with
# the settings of cup_top_s in the environment (LEVEL=cup_top_s)
# Passes only when scripts/check_floorplan.tcl refuses each bad copy of the
# placed design or floorplan in FOLDER, or a bad setting, with the line that
# names the cause.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -ne 2 ]; then
  echo "usage: $0 FOLDER OUT" >&2
  exit 2
fi
if [ "${LEVEL:-}" != cup_top_s ]; then
  echo "FAIL floorplan_s_bad: run with the settings of cup_top_s, LEVEL is '${LEVEL:-}'"
  exit 1
fi
if [ -e "$2" ]; then
  echo "$2 exists already" >&2
  exit 2
fi
placed=$1/5_place.odb
floorplan=$1/2_floorplan.odb
mkdir -p "$2"
out=$(realpath "$2")
openroad=(openroad -no_init -no_splash -exit)

# bad copies
failures=0
for case in pin_beside_macro die_widened bus_shifted; do
  if ! CHECK_DESIGN=$placed BAD_DEF=$out/$case.def "${openroad[@]}" \
    "$root/tests/cases/floorplan_$case.tcl" > "$out/$case.write.log" 2>&1; then
    echo "FAIL floorplan_s_bad: no bad copy $case"
    tail -n 5 "$out/$case.write.log"
    failures=$((failures + 1))
  fi
done
if ! CHECK_FLOORPLAN=$floorplan BAD_DB=$out/extra_macros.odb "${openroad[@]}" \
  "$root/tests/cases/floorplan_extra_macros.tcl" > "$out/extra_macros.write.log" 2>&1; then
  echo "FAIL floorplan_s_bad: no bad copy extra_macros"
  tail -n 5 "$out/extra_macros.write.log"
  failures=$((failures + 1))
fi

# expect NAME PATTERN [VARIABLE=VALUE...]: the check must fail with PATTERN
source "$root/tests/cases/refuses.sh"
expect() {
  local name=$1 pattern=$2
  shift 2
  refuses "floorplan_s_bad: $name" "$pattern" "$out/$name.log" \
    env CHECK_DESIGN="$placed" CHECK_FLOORPLAN="$floorplan" "$@" "${openroad[@]}" "$root/scripts/check_floorplan.tcl" \
    || failures=$((failures + 1))
}

expect pin_beside_macro '^FAIL pins_west_upper: .*cur_tdata\[0\] on the left edge at [0-9.]+ beside C1' \
  CHECK_DESIGN="$out/pin_beside_macro.def"
if ! grep -Eq '^FAIL pin_table: 1 row differs, first cur_tdata\[0\]: west at .* west at ' "$out/pin_beside_macro.log"; then
  echo "FAIL floorplan_s_bad: pin_beside_macro passed the pin-order comparison"
  failures=$((failures + 1))
fi
expect die_widened '^FAIL aspect_ratio: .*; die height [0-9.]+ rows, 1\.3 times the width is [0-9]+ rows' \
  CHECK_DESIGN="$out/die_widened.def"
expect bus_shifted '^FAIL bus_pitch: .*; pins at [0-9.]+ and [0-9.]+' \
  CHECK_DESIGN="$out/bus_shifted.def"
expect extra_macros '^FAIL utilisation: [0-9.]+% of the fixed core at the floorplan \(limits 60% to 75%\)' \
  CHECK_FLOORPLAN="$out/extra_macros.odb"
expect bands_swapped '^FAIL bands: .*; band A [0-9.]+ um, set 270 um' \
  BAND_HEIGHTS="270 195 193.48"
expect halo_wide '^FAIL channel: [0-9.]+ um between the macro halos' \
  MACRO_HALO=90
exit $((failures > 0))
