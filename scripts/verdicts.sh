#!/usr/bin/env bash
# usage: scripts/verdicts.sh LEVEL...
# Prints the verdict of each level's last sign-off run from
# build/signoff/LEVEL/report.json, and fails unless every level has a report
# that says PASS.
set -uo pipefail
cd "$(dirname "$0")/.."

status=0
for level in "$@"; do
  report=build/signoff/$level/report.json
  if [ ! -f "$report" ]; then
    echo "verdict $level: no report, the level was not signed off"
    status=1
    continue
  fi
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$report" 2>&1)
  if [ $? -ne 0 ] || [ -z "$verdict" ]; then
    echo "verdict $level: $report could not be read ($verdict)"
    status=1
    continue
  fi
  echo "verdict $level: SIGNOFF $verdict"
  if [ "$verdict" != PASS ]; then
    status=1
  fi
done
if [ "$#" -eq 0 ]; then
  echo "verdicts: no level named"
  status=1
fi
exit $status
