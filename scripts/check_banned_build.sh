#!/usr/bin/env bash
# usage: scripts/check_banned_build.sh FOLDER [DESIGN]
# Runs scripts/check_banned.tcl on every stage database in FOLDER (named
# after its stage, 5_place.odb) and on FOLDER/final/DESIGN.odb (DESIGN
# defaults to cup_top).
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 FOLDER [DESIGN]" >&2
  exit 2
fi
folder=${1%/}
final=$folder/final/${2:-cup_top}.odb
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Stage outputs, then the final database. Copies that bad cases write beside
# them are named and left out.
shopt -s nullglob
databases=("$folder"/[0-9]*_*.odb)
for other in "$folder"/*.odb; do
  if [[ ! $(basename "$other") =~ ^[0-9]+_ ]]; then
    echo "not a stage database, left out: $other"
  fi
done
shopt -u nullglob
if [ ${#databases[@]} -eq 0 ]; then
  echo "FAIL banned_build: no stage database in $folder"
  exit 1
fi
if [ ! -f "$final" ]; then
  echo "FAIL banned_build: no final database at $final"
  exit 1
fi
databases+=("$final")

failed=0
for database in "${databases[@]}"; do
  log=$scratch/check.log
  CHECK_DESIGN=$database openroad -no_init -no_splash -exit "$root/scripts/check_banned.tcl" > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^(pass|FAIL) banned_cells: ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [[ $verdict == pass* ]]; then
    echo "pass $database: ${verdict#pass banned_cells: }"
    continue
  fi

  # A crash or a missing verdict counts as a failure, with the log's tail.
  failed=$((failed + 1))
  if [ -z "$verdict" ]; then
    echo "FAIL $database: no verdict from scripts/check_banned.tcl (exit $status)"
    tail -n 5 "$log" | sed 's/^/  /'
  else
    echo "FAIL $database: ${verdict#FAIL banned_cells: }"
    grep '^banned ' "$log" | head -n 10 | sed 's/^/  /'
  fi
done

echo "banned_build: ${#databases[@]} databases, $failed with a banned cell or unchecked"
[ $failed -eq 0 ]
