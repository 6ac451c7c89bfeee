#!/usr/bin/env bash
# usage: tests/mutants/run.sh [--bad]

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

give_up() {
  echo "FAIL $1"
  exit 1
}

mode=normal
case ${1:-} in
  "") ;;
  --bad) mode=bad ;;
  *)
    echo "usage: $0 [--bad]"
    exit 2
    ;;
esac

[ -n "${PDK_ROOT:-}" ] || give_up "kit: PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models="$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for file in $sram_models; do
  [ -r "$file" ] || give_up "kit model: $file is missing"
done
command -v verilator > /dev/null || give_up "verilator is not installed"
python=${PYTHON_EXE:-python3}

work=$root/build/mutants/$mode
rm -rf "$work"
mkdir -p "$work"

eco/revb/apply.sh > "$work/revb.log" 2>&1 || give_up "revision B: eco/revb/apply.sh failed, see $work/revb.log"

# sources, bench files and runs of a design file, by file name
design_part() {
  $python - "$1" "$2" << 'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
if sys.argv[2] == "rtl":
    print(" ".join(os.path.basename(name) for name in design["files"]))
elif sys.argv[2] == "bench":
    print(" ".join(os.path.basename(name) for name in design["bench"]["files"]))
elif sys.argv[2] == "top":
    print(design["bench"]["top"])
elif sys.argv[2] == "period":
    print(design["clocks"][0]["period_ns"])
else:
    for plusargs in design["bench"]["plusargs"]:
        print(plusargs)
EOF
}

# one bench on a copy of the sources, with the patch on top if one is given
judge() {
  local revision=$1 name=$2 patch_file=$3
  local dir=$work/$revision/$name
  local design sources
  if [ "$revision" = reva ]; then
    design=design.json
    sources=$root
  else
    design=eco/revb/design.json
    sources=$root/build/revb
  fi
  mkdir -p "$dir/src"
  cp -r "$sources/rtl" "$sources/tb" "$dir/src/"
  if [ -n "$patch_file" ] && ! patch -s -p1 --batch --fuzz=0 -d "$dir/src" < "$patch_file" > "$dir/patch.log" 2>&1; then
    echo "error: $patch_file does not apply, see $dir/patch.log" > "$dir/verdict"
    return
  fi

  local files="" file
  for file in $(design_part $design rtl); do
    files="$files $dir/src/rtl/$file"
  done
  for file in $(design_part $design bench); do
    files="$files $dir/src/tb/$file"
  done
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --cc --main --exe --prefix Vbench --top-module "$(design_part $design top)" -o bench --Mdir "$dir/obj" \
    -I"$dir/src/tb" -I"$dir/src/rtl" $sram_models tests/mutants/clock_gate_cell.sv $files \
    > "$dir/build.log" 2>&1 \
    && make -s -C "$dir/obj" -f Vbench.mk -j 2 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 >> "$dir/build.log" 2>&1
  if [ ! -x "$dir/obj/bench" ]; then
    echo "error: the bench does not build, see $dir/build.log" > "$dir/verdict"
    return
  fi

  # Runs stop at the first failure. A run fails on BENCH FAIL, on a simulator
  # error, or when its last line is not BENCH PASS.
  local period plusargs log index=0
  period=$(design_part $design period)
  while read -r plusargs; do
    index=$((index + 1))
    log=$dir/run$index.log
    echo "$plusargs" > "$log.args"
    timeout 300 "$dir/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period > "$log" 2>&1
    if [ $? -ne 0 ] || grep -qE '^BENCH FAIL|^%Error|Assertion failed' "$log" \
      || [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" != "BENCH PASS" ]; then
      echo "fails $plusargs: $(grep -m 1 -E '^BENCH FAIL|^%Error|Assertion failed' "$log")" > "$dir/verdict"
      return
    fi
  done < <(design_part $design runs)
  if [ $index -eq 0 ]; then
    echo "error: $design lists no run" > "$dir/verdict"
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
