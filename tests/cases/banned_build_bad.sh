#!/usr/bin/env bash
# usage: tests/cases/banned_build_bad.sh DATABASE OUT, OUT a new folder
# Passes only when scripts/check_banned_build.sh refuses an empty folder, a
# folder without its final database, and a folder in which one flop of a copy
# of DATABASE has its banned drive-1 twin, naming that database and flop.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -ne 2 ]; then
  echo "usage: $0 DATABASE OUT" >&2
  exit 2
fi
if [ ! -f "$1" ]; then
  echo "FAIL banned_build_bad: no database at $1"
  exit 1
fi
if [ -e "$2" ]; then
  echo "$2 exists already" >&2
  exit 2
fi
source_db=$(realpath "$1")
mkdir -p "$2/empty" "$2/no_final" "$2/swapped/final"
out=$(realpath "$2")
stage=$(basename "$source_db")

# one flop swapped for its banned twin, the final copy left clean
cat > "$out/swap_one.tcl" <<'EOF'
read_db $::env(SOURCE_DB)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni {sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2} } {
    continue
  }
  set twin [$db findMaster [regsub {_2$} $master _1]]
  if { $twin == "NULL" || ![$inst swapMaster $twin] } {
    error "swap_one: [$inst getName] cannot take the drive-1 twin of $master"
  }
  puts "swapped [string map {\\ {}} [$inst getName]] $master [$twin getName]"
  write_db $::env(SWAPPED_DB)
  exit 0
}
error "swap_one: $::env(SOURCE_DB) has no drive-2 flop"
EOF
swap_log=$out/swap_one.log
if ! SOURCE_DB=$source_db SWAPPED_DB=$out/swapped/$stage \
  openroad -no_init -no_splash -exit "$out/swap_one.tcl" > "$swap_log" 2>&1; then
  echo "FAIL banned_build_bad: no swapped copy of $source_db"
  tail -n 5 "$swap_log"
  exit 1
fi
read -r _ flop _ twin < <(grep '^swapped ' "$swap_log")
cp "$source_db" "$out/swapped/final/cup_top.odb"
cp "$source_db" "$out/no_final/$stage"

failures=0
expect() {
  local name=$1 pattern=$2
  if "$root/scripts/check_banned_build.sh" "$out/$name" > "$out/$name.log" 2>&1; then
    echo "FAIL banned_build_bad: $name passed"
    failures=$((failures + 1))
  elif ! grep -Eq "$pattern" "$out/$name.log"; then
    echo "FAIL banned_build_bad: $name failed without the expected line: $(tail -n 3 "$out/$name.log")"
    failures=$((failures + 1))
  else
    echo "pass banned_build_bad: $name fails"
    grep -E '^(pass|FAIL|  banned|banned_build)' "$out/$name.log" | sed 's/^/  /'
  fi
}

expect empty '^FAIL banned_build: no stage database in '
expect no_final '^FAIL banned_build: no final database at '
expect swapped "^FAIL $out/swapped/$stage: 1 of [0-9]+ instances use a banned cell \\($twin\\)"
if ! grep -Fqx "  banned $flop $twin" "$out/swapped.log"; then
  echo "FAIL banned_build_bad: the check does not name $flop"
  failures=$((failures + 1))
fi
if ! grep -q "^pass $out/swapped/final/cup_top.odb: " "$out/swapped.log"; then
  echo "FAIL banned_build_bad: the clean final copy did not pass"
  failures=$((failures + 1))
fi
exit $((failures > 0))
