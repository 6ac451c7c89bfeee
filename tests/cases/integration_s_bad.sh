#!/usr/bin/env bash
# usage: tests/cases/integration_s_bad.sh DATABASE OUT, OUT a new folder, run
# with the settings of cup_top_s in the environment
# Passes only when scripts/integration_s.tcl refuses a copy of DATABASE
# without macros, a copy without pin shapes and an RTL folder without
# IDENTITY, each with the line that names the cause and without writing notes.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -ne 2 ]; then
  echo "usage: $0 DATABASE OUT" >&2
  exit 2
fi
if [ -e "$2" ]; then
  echo "$2 exists already" >&2
  exit 2
fi
source_db=$(realpath "$1")
mkdir -p "$2/empty_rtl"
out=$(realpath "$2")
openroad=(openroad -no_init -no_splash -exit)

failures=0
for strip in macros pins; do
  if ! CHECK_DESIGN=$source_db STRIP=$strip BAD_DB=$out/no_$strip.odb "${openroad[@]}" \
    "$root/tests/cases/integration_stripped.tcl" > "$out/no_$strip.write.log" 2>&1; then
    echo "FAIL integration_s_bad: no copy without $strip"
    tail -n 5 "$out/no_$strip.write.log"
    failures=$((failures + 1))
  fi
done

# expect NAME PATTERN [VARIABLE=VALUE...]: the notes must not be written
source "$root/tests/cases/refuses.sh"
expect() {
  local name=$1 pattern=$2
  shift 2
  local notes=$out/$name.rst
  if ! refuses "integration_s_bad: $name" "$pattern" "$out/$name.log" \
    env CHECK_DESIGN="$source_db" INTEGRATION_NOTES="$notes" "$@" "${openroad[@]}" "$root/scripts/integration_s.tcl"; then
    failures=$((failures + 1))
  elif [ -e "$notes" ] || [ -e "$notes.partial" ]; then
    echo "FAIL integration_s_bad: $name failed but wrote $notes"
    failures=$((failures + 1))
  fi
}

expect no_macros '^FAIL integration_s: .* has 0 macros, the block has 8$' \
  CHECK_DESIGN="$out/no_macros.odb"
expect no_pins '^FAIL integration_s: [a-z_]+(\[[0-9]+\])? has no pin shape$' \
  CHECK_DESIGN="$out/no_pins.odb"
expect no_identity '^FAIL integration_s: 0 IDENTITY values in .*/empty_rtl ' \
  REVB_RTL="$out/empty_rtl"
exit $((failures > 0))
