#!/usr/bin/env bash
# usage: tests/cases/eco_kit_bad/run.sh

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
python=${PYTHON_EXE:-python3}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2

scratch=$(mktemp -d /tmp/eco_kit_bad.XXXXXX)
trap 'rm -rf "$scratch"' EXIT

passed=0
failed=0
verdict() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1))
    echo "pass $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

# a copy of the files that the kit script reads
fresh_kit() {
  local kit=$scratch/$1
  mkdir -p "$kit/lib" "$kit/lef"
  cp "$platform/setRC.tcl" "$kit/"
  cp "$platform/rcx_patterns.rules" "$kit/rcx_patterns.rules"
  cp "$platform/lef/sg13g2_tech.lef" "$kit/lef/"
  cp "$platform"/lib/sg13g2_stdcell_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib "$kit/lib/"
  echo "$kit"
}

revise() {
  local kit=$1 output=$2 log=$3
  "$python" eco/revise_kit.py "$output" --platform-dir "$kit" --signoff-rules "$kit/rcx_patterns.rules" > "$log" 2>&1
}

# The script must refuse the damaged kit, say what is missing, and write nothing.
expect_refusal() {
  local name=$1 kit=$2 output=$3 pattern=$4 log=$scratch/$1.log
  if revise "$kit" "$output" "$log"; then
    echo "revise_kit.py accepted the kit of case $name"
    verdict bad "$name"
    return
  fi
  grep '^revise_kit: FAIL' "$log"
  if ! grep -q "^revise_kit: FAIL .*$pattern" "$log"; then
    echo "no failure names '$pattern'"
    verdict bad "$name"
  elif [ -e "$output/manifest.txt" ]; then
    echo "a manifest was written for a refused kit"
    verdict bad "$name"
  else
    verdict ok "$name"
  fi
}

# the undamaged copy passes, so a refusal below comes from its damage
kit=$(fresh_kit good)
if revise "$kit" "$scratch/good_out" "$scratch/good.log" && [ -s "$scratch/good_out/manifest.txt" ]; then
  verdict ok undamaged_copy
else
  tail -5 "$scratch/good.log"
  verdict bad undamaged_copy
fi

# typical Liberty without sg13g2_sdfrbpq_1
kit=$(fresh_kit no_cell)
"$python" - "$kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib" <<'EOF'
import re, sys
path = sys.argv[1]
kept, depth = [], 0
for line in open(path, encoding="latin-1"):
    if depth == 0 and re.match(r"\s*cell\s*\(\s*sg13g2_sdfrbpq_1\s*\)", line):
        depth = 1 - line.count("}")
        continue
    if depth > 0:
        depth += line.count("{") - line.count("}")
        continue
    kept.append(line)
open(path, "w", encoding="latin-1").write("".join(kept))
EOF
expect_refusal liberty_without_sdfrbpq_1 "$kit" "$scratch/no_cell_out" \
  "sg13g2_stdcell_typ_1p20V_25C.lib: has no cell sg13g2_sdfrbpq_1"

# layer RC without its Metal4 line
kit=$(fresh_kit no_metal4)
sed -i '/set_layer_rc -layer Metal4 /d' "$kit/setRC.tcl"
expect_refusal setrc_without_metal4 "$kit" "$scratch/no_metal4_out" \
  "set_layer_rc -layer Metal4 with -capacitance found 0 times"

# extraction rules cut off before Metal5
kit=$(fresh_kit short_rules)
head -n "$(grep -n '^Metal 5 RESOVER$' "$platform/rcx_patterns.rules" | cut -d: -f1)" "$platform/rcx_patterns.rules" \
  | head -n -1 > "$kit/rcx_patterns.rules"
expect_refusal rules_without_metal5 "$kit" "$scratch/short_rules_out" \
  "Metal 5 (Metal5) has no OVER, UNDER, DIAGUNDER, OVERUNDER section"

# an output folder in the repository but outside build/
kit=$(fresh_kit inside_repository)
output=$root/eco/kit_refused
expect_refusal output_in_repository "$kit" "$output" "is in the repository outside build/"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
