#!/usr/bin/env bash
# usage: scripts/scan/run.sh [--db FILE] [--chains FILE] [--bad]
# The chain list defaults to the one that cup_top's stitch stage wrote, which
# the ECO and fix levels share; cup_top_s names its own with --chains.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

give_up() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

build=$root/build/cup_top
database=$build/final/cup_top.odb
[ -f "$database" ] || database=$build/6_stitch.odb
mode=good
chains=
while [ $# -gt 0 ]; do
  case $1 in
    --db)
      database=$(realpath -e "${2:-}" 2>/dev/null) || give_up "database: no file at '${2:-}'"
      shift 2
      ;;
    --chains)
      chains=$(realpath -e "${2:-}" 2>/dev/null) || give_up "chain list: no file at '${2:-}'"
      shift 2
      ;;
    --bad)
      mode=bad
      shift
      ;;
    *)
      echo "usage: $0 [--db FILE] [--chains FILE] [--bad]"
      exit 2
      ;;
  esac
done

threads=${SCAN_THREADS:-4}
case $threads in
  [1-4]) ;;
  *) give_up "SCAN_THREADS must be 1 to 4, not '$threads'" ;;
esac

chains=${chains:-$build/reports/scan_chains.txt}
[ -r "$database" ] || give_up "database: $database is missing"
[ -r "$chains" ] || give_up "chain list: $chains is missing"
echo "database $database"

work=$root/build/scan/$mode
rm -rf "$work"
mkdir -p "$work"

[ -n "${PDK_ROOT:-}" ] || give_up "kit: PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for file in $models; do
  [ -r "$file" ] || give_up "kit model: $file is missing"
done

openroad="openroad -no_init -no_splash -exit -threads 1"
start=$(date +%s)

# bad case: a copy with two scan inputs swapped
if [ $mode = bad ]; then
  before=$(md5sum < "$database")
  SCAN_DB=$database SCAN_COPY=$work/swapped.odb SCAN_CHAINS=$chains \
    timeout 120 $openroad tests/cases/scan_bad/swap_scan_inputs.tcl > "$work/copy.log" 2>&1 \
    || give_up "bad case: no copy written, see $work/copy.log"
  [ "$(md5sum < "$database")" = "$before" ] || give_up "bad case: $database changed"
  grep '^scan_bad:' "$work/copy.log"
  expected=$(sed -n 's/^expect: chain \([0-9]*\) fails$/\1/p' "$work/copy.log")
  [ -n "$expected" ] || give_up "bad case: the copy names no chain to fail"
  database=$work/swapped.odb
fi

SCAN_DB=$database SCAN_NETLIST=$work/cup_top.v \
  timeout 120 $openroad scripts/scan/write_netlist.tcl > "$work/netlist.log" 2>&1 \
  || give_up "netlist: openroad failed, see $work/netlist.log"
[ -s "$work/cup_top.v" ] || give_up "netlist: $work/cup_top.v is empty"

# The C++ is compiled at -O0 because that halves the build and the shift
# itself takes seconds. SPECIFYIGN only says that path delays are dropped.
timeout 300 verilator --binary --timing -j "$threads" -MAKEFLAGS OPT_FAST=-O0 \
  --timescale 1ns/1ps +define+FUNCTIONAL -Wno-fatal -Wno-SPECIFYIGN \
  --top-module cup_scan_tb -Mdir "$work/obj" \
  scripts/scan/cup_scan_tb.sv "$work/cup_top.v" $models \
  > "$work/verilator.log" 2>&1 \
  || give_up "verilator could not build the simulation, see $work/verilator.log"
built=$(date +%s)

shift_limit=120
timeout $shift_limit "$work/obj/Vcup_scan_tb" +chains="$chains" > "$work/shift.log" 2>&1
status=$?
finish=$(date +%s)
echo "netlist and build $((built - start)) s, shift $((finish - built)) s"

if [ $status -eq 124 ]; then
  run_error="time-out after $shift_limit s"
elif [ $status -ne 0 ] || ! grep -q '^shift done' "$work/shift.log"; then
  run_error="the shift stopped before its end (status $status)"
elif [ "$(grep -cE '^(pass|FAIL) chain ' "$work/shift.log")" -ne 9 ]; then
  run_error="not every chain has a verdict"
else
  run_error=
fi

# normal run: the verdicts of the testbench
if [ $mode = good ]; then
  grep -E '^(pass|FAIL) ' "$work/shift.log"
  passed=$(grep -c '^pass ' "$work/shift.log")
  failed=$(grep -c '^FAIL ' "$work/shift.log")
  if [ -n "$run_error" ]; then
    echo "FAIL simulation: $run_error, see $work/shift.log"
    failed=$((failed + 1))
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# bad case: exactly the chain named by the copy must fail
echo "swapped copy:"
grep -E '^(pass|FAIL) ' "$work/shift.log" | sed 's/^/  /'
passed=0
failed=0
if [ -n "$run_error" ]; then
  echo "FAIL simulation: $run_error, see $work/shift.log"
  failed=1
fi
for chain in $(seq 0 8); do
  if [ "$chain" = "$expected" ]; then
    want=FAIL
  else
    want=pass
  fi
  if [ -z "$run_error" ] && grep -q "^$want chain $chain:" "$work/shift.log"; then
    echo "pass bad case: chain $chain gives $want on the copy, as expected"
    passed=$((passed + 1))
  else
    echo "FAIL bad case: chain $chain does not give $want on the copy"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
