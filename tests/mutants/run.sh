#!/usr/bin/env bash
# usage: tests/mutants/run.sh [--bad]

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

work=$root/build/mutants/$mode
source tests/bench_lib.sh

# one bench on a copy of the sources, with the patch on top if one is given
judge() {
  local revision=$1 name=$2 patch_file=$3
  local dir=$work/$revision/$name
  copy_sources "$revision" "$dir" "$patch_file" || return
  build_bench "$revision" "$dir" "$(design_part $(design_of "$revision") top)" -O0 || return

  # runs stop at the first failure
  local period plusargs log index=0 failure
  period=$(design_part $(design_of "$revision") period)
  while read -r plusargs; do
    index=$((index + 1))
    log=$dir/run$index.log
    echo "$plusargs" > "$log.args"
    if ! failure=$(run_bench "$dir" "$log" $plusargs +period_ns=$period); then
      echo "fails $plusargs: $failure" > "$dir/verdict"
      return
    fi
  done < <(design_part $(design_of "$revision") runs)
  if [ $index -eq 0 ]; then
    echo "error: $(design_of "$revision") lists no run" > "$dir/verdict"
    return
  fi
  echo "passes all $index runs" > "$dir/verdict"
}

# two benches at a time, two compile jobs each
running=0
start() {
  if [ $running -ge 2 ]; then
    wait -n
    running=$((running - 1))
  fi
  judge "$@" &
  running=$((running + 1))
}

if [ $mode = bad ]; then
  mutants=$(ls tests/cases/mutants_bad/*.patch 2>/dev/null)
  [ -n "$mutants" ] || give_up "bad case: no patch in tests/cases/mutants_bad"
else
  mutants=$(ls tests/mutants/reva/*.patch tests/mutants/revb/*.patch 2>/dev/null)
  [ -n "$mutants" ] || give_up "no mutant in tests/mutants"
fi

start reva unchanged ""
start revb unchanged ""
for patch_file in $mutants; do
  revision=$(basename "$(dirname "$patch_file")")
  [ "$revision" = mutants_bad ] && revision=revb
  start "$revision" "$(basename "$patch_file" .patch)" "$patch_file"
done
wait

# Verdicts: the unchanged benches pass, and every mutant is killed unless its
# patch states that it is equivalent, which the testbench document proves.
failed=0
for revision in reva revb; do
  verdict=$(head -n 1 "$work/$revision/unchanged/verdict" 2>/dev/null)
  case $verdict in
    passes*)
      echo "pass $revision/unchanged: $verdict"
      ;;
    *)
      echo "FAIL $revision/unchanged: ${verdict:-no verdict}"
      failed=$((failed + 1))
      ;;
  esac
done
killed=0
equivalents=0
for patch_file in $mutants; do
  revision=$(basename "$(dirname "$patch_file")")
  [ "$revision" = mutants_bad ] && revision=revb
  name=$(basename "$patch_file" .patch)
  verdict=$(head -n 1 "$work/$revision/$name/verdict" 2>/dev/null)
  equivalent=no
  sed -n '/^--- /q; p' "$patch_file" | grep -q '^Equivalent' && equivalent=yes
  case $equivalent,$verdict in
    no,fails*)
      echo "pass $revision/$name: killed, the bench $verdict"
      killed=$((killed + 1))
      ;;
    yes,passes*)
      echo "pass $revision/$name: equivalent, the bench $verdict"
      equivalents=$((equivalents + 1))
      ;;
    yes,fails*)
      echo "FAIL $revision/$name: stated as equivalent, but the bench $verdict"
      failed=$((failed + 1))
      ;;
    *,passes*)
      echo "FAIL $revision/$name: survived, the bench $verdict"
      failed=$((failed + 1))
      ;;
    *)
      echo "FAIL $revision/$name: ${verdict:-no verdict}"
      failed=$((failed + 1))
      ;;
  esac
done
echo "mutants $(echo $mutants | wc -w), killed $killed, equivalent $equivalents, failed $failed"
[ "$failed" -eq 0 ]
