#!/usr/bin/env bash
# usage: scripts/xcheck/run.sh [--design FILE] [--netlist FILE | --layout FILE | --bad]

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

give_up() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

mode=rtl
netlist=
design_file=design.json
while [ $# -gt 0 ]; do
  case $mode,$1 in
    *,--design)
      design_file=${2:-}
      [ -r "$design_file" ] || give_up "design file: no file at '$design_file'"
      shift 2
      ;;
    rtl,--netlist)
      mode=netlist
      netlist=$(realpath -e "${2:-}" 2>/dev/null) || give_up "netlist: no file at '${2:-}'"
      shift 2
      ;;
    rtl,--layout)
      mode=layout
      netlist=$(realpath -e "${2:-}" 2>/dev/null) || give_up "netlist: no file at '${2:-}'"
      shift 2
      ;;
    rtl,--bad)
      mode=bad
      shift
      ;;
    *)
      echo "usage: $0 [--design FILE] [--netlist FILE | --layout FILE | --bad]"
      exit 2
      ;;
  esac
done

work=$root/build/xcheck/$mode
if [ "$design_file" != design.json ]; then
  work=$work-$(basename "$(dirname "$(realpath "$design_file")")")
fi
rm -rf "$work"
mkdir -p "$work"

[ -n "${PDK_ROOT:-}" ] || give_up "kit: PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
cell_primitives="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
for file in $sram_models $cell_models $cell_primitives; do
  [ -r "$file" ] || give_up "kit model: $file is missing"
done

# RTL files, and for the bad case a patched copy of them
python=${PYTHON_EXE:-python3}
files=$($python -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_file") \
  || give_up "$design_file: no file list"

source_root=$root
if [ $mode = bad ]; then
  source_root=$work/src
  patches=$(ls tests/cases/xcheck_bad/*.patch 2>/dev/null)
  [ -n "$patches" ] || give_up "bad case: no patch in tests/cases/xcheck_bad"
  for file in $files; do
    mkdir -p "$source_root/$(dirname "$file")"
    cp "$file" "$source_root/$file"
  done
  for patch_file in $patches; do
    patch -s -p1 -d "$source_root" < "$patch_file" > "$work/patch.log" 2>&1 \
      || give_up "bad case: $patch_file does not apply, see $work/patch.log"
    echo "applied $patch_file to a copy under $source_root"
  done
fi

# Icarus 13 aborts on member selects of unpacked struct arrays in cup_top, so
# yosys elaborates the RTL into one flat module of word-level cells instead.
# Case statements become mux trees, which pass an unknown select on to the
# output as a gate netlist would.
design=$netlist
if [ $mode = rtl ] || [ $mode = bad ]; then
  sources=$(printf "$source_root/%s " $files)
  design=$work/cup_top_flat.v
  yosys -q -l "$work/yosys.log" -p "
    read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib
    read_slang -j 1 --top cup_top $sources
    pmuxtree
    opt_clean
    write_verilog -noattr $design
  " > /dev/null 2>&1 || give_up "yosys could not flatten the RTL, see $work/yosys.log"
fi

# After stitching, scan_out carries the last flop of each chain, a data
# register in functional mode; the scan shift simulation covers it.
defines=-DFUNCTIONAL
if [ $mode = layout ]; then
  defines="$defines -DXCHECK_LAYOUT"
fi

iverilog -g2012 $defines -I tb -s cup_xcheck_tb -o "$work/xcheck.vvp" \
  scripts/xcheck/cup_xcheck_probe.sv scripts/xcheck/cup_xcheck_tb.sv \
  "$design" $sram_models -l "$cell_models" -l "$cell_primitives" \
  > "$work/iverilog.log" 2>&1 || give_up "iverilog could not build the simulation, see $work/iverilog.log"

# simulation, with a time limit
timeout 50 vvp -n "$work/xcheck.vvp" > "$work/vvp.log" 2>&1
status=$?

if [ $status -eq 124 ]; then
  run_error="time-out after 50 s"
elif [ $status -ne 0 ] || ! grep -q '^window closed' "$work/vvp.log"; then
  run_error="vvp stopped before the window closed (status $status)"
elif ! grep -qE '^(pass|FAIL) ' "$work/vvp.log"; then
  run_error="no verdicts"
else
  run_error=
fi

# normal run: the simulation's own verdicts
if [ $mode != bad ]; then
  grep -E '^(pass|FAIL) |^window closed' "$work/vvp.log"
  passed=$(grep -c '^pass ' "$work/vvp.log")
  failed=$(grep -c '^FAIL ' "$work/vvp.log")
  if [ -n "$run_error" ]; then
    echo "FAIL simulation: $run_error, see $work/vvp.log"
    failed=$((failed + 1))
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# bad case: the patched copy must fail on every output that its patch names
echo "patched copy:"
grep -E '^(pass|FAIL) |^window closed' "$work/vvp.log" | sed 's/^/  /'
passed=0
failed=0
if [ -n "$run_error" ]; then
  echo "FAIL simulation: $run_error, see $work/vvp.log"
  failed=1
fi
expected=$(sed -n 's/^expect: *//p' $patches)
if [ -z "$expected" ]; then
  echo "FAIL bad case: no 'expect:' line in the patches"
  failed=$((failed + 1))
fi
for name in $expected; do
  if [ -z "$run_error" ] && grep -q "^FAIL $name:" "$work/vvp.log"; then
    echo "pass bad case: $name fails on the patched copy, as expected"
    passed=$((passed + 1))
  else
    echo "FAIL bad case: $name does not fail on the patched copy"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
