#!/usr/bin/env bash
# tests/cases/fix_gate_bad.sh: the fix stage's gate passes a clean summary and
# fails each summary that keeps one violation or lacks a figure
set -uo pipefail
cd "$(dirname "$0")/../.."

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
cat > "$scratch/clean.txt" <<'SUMMARY'
revision B on spares, extracted
clock      corner  setup WNS   setup TNS  hold WNS   hold TNS
clk_video  slow        0.094       0.000     0.207      0.000
worst setup slack 0.094457 ns
worst hold slack 0.079421 ns
electrical violations 0
antenna violations 0
route violations 0
base layers: 194262 instances of the start, 0 changed
SUMMARY

failures=0
expect() {
  local name=$1 pattern=$2 edit=$3
  sed -e "$edit" "$scratch/clean.txt" > "$scratch/$name.txt"
  if tclsh eco/fix_gate.tcl "$scratch/$name.txt" > "$scratch/$name.log"; then
    echo "FAIL fix_gate_bad: $name passed the gate"
    failures=$((failures + 1))
  elif ! grep -q "^FAIL fix_gate: .*$pattern" "$scratch/$name.log"; then
    echo "FAIL fix_gate_bad: $name failed without naming $pattern: $(cat "$scratch/$name.log")"
    failures=$((failures + 1))
  else
    echo "pass fix_gate_bad: $name fails: $(cat "$scratch/$name.log")"
  fi
}

if ! tclsh eco/fix_gate.tcl "$scratch/clean.txt"; then
  echo "FAIL fix_gate_bad: the clean summary fails the gate"
  failures=$((failures + 1))
fi
expect antenna 'antenna 1' 's/^antenna violations 0/antenna violations 1/'
expect setup 'setup -0.012' 's/^worst setup slack .*/worst setup slack -0.012 ns/'
expect hold 'hold -0.003' 's/^worst hold slack .*/worst hold slack -0.003 ns/'
expect electrical 'electrical 2' 's/^electrical violations 0/electrical violations 2/'
expect route 'route 4' 's/^route violations 0/route violations 4/'
expect base_layers 'base_layers 1' 's/, 0 changed$/, 1 changed/'
expect missing 'electrical: 0 lines' '/^electrical violations/d'
expect unread 'route: 0 lines' 's/^route violations 0/route violations not read/'
exit $((failures > 0))
