# Functions for the scripts that build the bench with Verilator outside
# sign-off, on a patched copy of one revision's sources. Source it from the
# project's root after setting mode (normal or bad) and work.

give_up() {
  echo "FAIL $1"
  exit 1
}

# kit models and tools
[ -n "${PDK_ROOT:-}" ] || give_up "kit: PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models="$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for file in $sram_models; do
  [ -r "$file" ] || give_up "kit model: $file is missing"
done
for tool in verilator make patch timeout; do
  command -v $tool > /dev/null || give_up "$tool is not installed"
done
python=${PYTHON_EXE:-python3}
command -v "$python" > /dev/null || give_up "$python is not installed"
for file in tests/mutants/clock_gate_cell.sv design.json eco/revb/design.json eco/revb/apply.sh; do
  [ -r "$file" ] || give_up "$file is missing"
done

rm -rf "$work"
mkdir -p "$work"
eco/revb/apply.sh > "$work/revb.log" 2>&1 || give_up "revision B: eco/revb/apply.sh failed, see $work/revb.log"

# sources, bench files, top, first clock's period or runs of a design file
design_part() {
  $python - "$1" "$2" << 'PYTHON'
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
PYTHON
}

# design file of a revision
design_of() {
  if [ "$1" = reva ]; then
    echo design.json
  else
    echo eco/revb/design.json
  fi
}

# Copies a revision's rtl/ and tb/ to DIR/src and applies PATCH if one is
# given. Fails with the reason in DIR/verdict.
copy_sources() {
  local revision=$1 dir=$2 patch_file=$3
  local sources=$root
  [ "$revision" = revb ] && sources=$root/build/revb
  mkdir -p "$dir/src"
  cp -r "$sources/rtl" "$sources/tb" "$dir/src/"
  if [ -n "$patch_file" ] && ! patch -s -p1 --batch --fuzz=0 -d "$dir/src" < "$patch_file" > "$dir/patch.log" 2>&1; then
    echo "error: $patch_file does not apply, see $dir/patch.log" > "$dir/verdict"
    return 1
  fi
}

# Builds DIR/obj/bench from DIR/src with the bench options of sign-off, for
# top TOP, with any more files and options after it. C++ builds at OPT.
build_bench() {
  local revision=$1 dir=$2 top=$3 opt=$4
  shift 4
  local design files="" file
  design=$(design_of "$revision")
  for file in $(design_part $design rtl); do
    files="$files $dir/src/rtl/$file"
  done
  for file in $(design_part $design bench); do
    files="$files $dir/src/tb/$file"
  done
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --cc --main --exe --prefix Vbench --top-module "$top" -o bench --Mdir "$dir/obj" \
    -I"$dir/src/tb" -I"$dir/src/rtl" $sram_models tests/mutants/clock_gate_cell.sv $files "$@" \
    > "$dir/build.log" 2>&1 \
    && make -s -C "$dir/obj" -f Vbench.mk -j 2 OPT_FAST=$opt OPT_SLOW=$opt OPT_GLOBAL=$opt >> "$dir/build.log" 2>&1
  if [ ! -x "$dir/obj/bench" ]; then
    echo "error: the bench does not build, see $dir/build.log" > "$dir/verdict"
    return 1
  fi
}

# One run of DIR/obj/bench into LOG. It fails on BENCH FAIL, on a simulator
# error, or when its last line is not BENCH PASS; the first such line is
# printed.
run_bench() {
  local dir=$1 log=$2
  shift 2
  timeout 300 "$dir/obj/bench" +verilator+seed+1 "$@" > "$log" 2>&1
  if [ $? -ne 0 ] || grep -qE '^BENCH FAIL|^%Error|Assertion failed' "$log" \
    || [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    grep -m 1 -E '^BENCH FAIL|^%Error|Assertion failed' "$log"
    return 1
  fi
}
