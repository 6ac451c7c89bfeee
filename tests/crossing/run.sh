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
# In --bad mode each revision is judged as it was before the clocked
# resets, and revision A once more with a clocked reset of one flop (early).
labels="reva revb"
[ $mode = bad ] && labels="reva revb early"
if [ $mode = bad ]; then
  for label in $labels; do
    [ -r tests/cases/crossing_bad/$label.patch ] \
      || { echo "FAIL tests/cases/crossing_bad/$label.patch is missing"; exit 1; }
  done
fi

work=$root/build/crossing/$mode
source tests/bench_lib.sh

# Case 1 runs inside reset_other, one of the listed runs; the other cases are
# tests of their own that only this top can run.
cases="held_request:reset_other late_up:late_up hold_settings:hold_settings hold_status:hold_status"

# one revision: copy, build, then every case in turn
judge() {
  local label=$1
  local revision=$1
  local dir=$work/$label
  local patch_file="" defines=""
  [ "$label" = early ] && revision=reva
  [ $mode = bad ] && patch_file=tests/cases/crossing_bad/$label.patch
  [ "$revision" = revb ] && defines=-DDETECT_MODE
  copy_sources "$revision" "$dir" "$patch_file" || return
  build_bench "$revision" "$dir" cup_crossing -O1 $defines $harness || return

  local period entry name test failure
  period=$(design_part $(design_of "$revision") period)
  for entry in $cases; do
    name=${entry%%:*}
    test=${entry#*:}
    if failure=$(run_bench "$dir" "$dir/$name.log" +test=$test +period_ns=$period); then
      # the top's clocked-reset monitor must have judged a reset of each domain
      if ! grep -q '^crossing: register file .* reset on the third' "$dir/$name.log" \
        || ! grep -q '^crossing: status .* reset on the third' "$dir/$name.log"; then
        echo "fails +test=$test: the clocked-reset monitor judged no reset of a domain" > "$dir/$name.verdict"
      else
        echo "passes +test=$test" > "$dir/$name.verdict"
      fi
    else
      echo "fails +test=$test: $failure" > "$dir/$name.verdict"
    fi
  done
}

for label in $labels; do
  judge $label &
done
wait

# verdicts
failed=0
for label in $labels; do
  for entry in $cases; do
    name=${entry%%:*}
    if [ -r "$work/$label/verdict" ]; then
      verdict=$(head -n 1 "$work/$label/verdict")
    else
      verdict=$(head -n 1 "$work/$label/$name.verdict" 2>/dev/null)
    fi
    case $verdict in
      passes*)
        echo "pass $label/$name: $verdict"
        ;;
      *)
        echo "FAIL $label/$name: ${verdict:-no verdict}"
        failed=$((failed + 1))
        ;;
    esac
  done
done
echo "crossing cases $(($(echo $cases | wc -w) * $(echo $labels | wc -w))), failed $failed"
[ "$failed" -eq 0 ]
