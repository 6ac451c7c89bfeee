#!/usr/bin/env bash
# usage: tests/crossing/run.sh [--bad]

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

mode=normal
case ${1:-} in
  "") ;;
  --bad) mode=bad ;;
  *)
    echo "usage: $0 [--bad]"
    exit 2
    ;;
esac

harness=tests/crossing/cup_crossing.sv
[ -r $harness ] || { echo "FAIL $harness is missing"; exit 1; }
if [ $mode = bad ]; then
  for revision in reva revb; do
    [ -r tests/cases/crossing_bad/$revision.patch ] \
      || { echo "FAIL tests/cases/crossing_bad/$revision.patch is missing"; exit 1; }
  done
fi

work=$root/build/crossing/$mode
source tests/bench_lib.sh

# Case 1 runs inside reset_other, one of the listed runs; the other cases are
# tests of their own that only this top can run.
cases="held_request:reset_other late_up:late_up hold_settings:hold_settings hold_status:hold_status"

# one revision: copy, build, then every case in turn
judge() {
  local revision=$1
  local dir=$work/$revision
  local patch_file="" defines=""
  [ $mode = bad ] && patch_file=tests/cases/crossing_bad/$revision.patch
  [ "$revision" = revb ] && defines=-DDETECT_MODE
  copy_sources "$revision" "$dir" "$patch_file" || return
  build_bench "$revision" "$dir" cup_crossing -O1 $defines $harness || return

  local period entry name test failure
  period=$(design_part $(design_of "$revision") period)
  for entry in $cases; do
    name=${entry%%:*}
    test=${entry#*:}
    if failure=$(run_bench "$dir" "$dir/$name.log" +test=$test +period_ns=$period); then
      echo "passes +test=$test" > "$dir/$name.verdict"
    else
      echo "fails +test=$test: $failure" > "$dir/$name.verdict"
    fi
  done
}

judge reva &
judge revb &
wait

# verdicts
failed=0
for revision in reva revb; do
  for entry in $cases; do
    name=${entry%%:*}
    if [ -r "$work/$revision/verdict" ]; then
      verdict=$(head -n 1 "$work/$revision/verdict")
    else
      verdict=$(head -n 1 "$work/$revision/$name.verdict" 2>/dev/null)
    fi
    case $verdict in
      passes*)
        echo "pass $revision/$name: $verdict"
        ;;
      *)
        echo "FAIL $revision/$name: ${verdict:-no verdict}"
        failed=$((failed + 1))
        ;;
    esac
  done
done
echo "crossing cases $(($(echo $cases | wc -w) * 2)), failed $failed"
[ "$failed" -eq 0 ]
