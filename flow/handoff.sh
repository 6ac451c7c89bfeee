#!/usr/bin/env bash
# usage, with the flow's settings in the environment:
#   flow/handoff.sh FINAL_DIR OUT_DIR [KIT_DIR]
# KIT_DIR holds a revised kit: lib/ with one standard-cell Liberty per corner
# (its name holding _slow_, _typ_ or _fast_) and one OpenRCX *.rules file.
# Without it the installed kit of flow/config.mk is used.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "handoff: $*" >&2
  exit 1
}

[ $# -eq 2 ] || [ $# -eq 3 ] || { echo "usage: $0 FINAL_DIR OUT_DIR [KIT_DIR]" >&2; exit 2; }
final=$(realpath -e "$1" 2>/dev/null) || fail "no final folder at '$1'"
mkdir -p "$2"
out=$(realpath -e "$2")
kit=
if [ $# -eq 3 ]; then
  kit=$(realpath -e "$3" 2>/dev/null) || fail "no kit folder at '$3'"
fi

for name in NUM_CORES PLATFORM_DIR RCX_RULES SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES \
            ADDITIONAL_SLOW_LIBS ADDITIONAL_TYP_LIBS ADDITIONAL_FAST_LIBS; do
  [ -n "${!name:-}" ] || fail "the flow setting $name is not in the environment"
done
case $NUM_CORES in
  ''|*[!0-9]*|0) fail "NUM_CORES must be a positive number, not '$NUM_CORES'" ;;
esac

# the level's views, named after its one database
shopt -s nullglob
databases=("$final"/*.odb)
shopt -u nullglob
[ ${#databases[@]} -eq 1 ] || fail "$final holds ${#databases[@]} databases, not one"
design=$(basename "${databases[0]}" .odb)
database=${databases[0]}
for file in "$final/$design.gds" "$final/$design.spef" "$final/$design.slow.spef" "$final/$design.fast.spef" \
            "$root/constraints/$design.func.sdc" "$root/constraints/$design.shift.sdc"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

# corners: Liberty and extraction rules of the kit
declare -A liberty
if [ -z "$kit" ]; then
  liberty[slow]=$SLOW_LIB_FILES
  liberty[typical]=$TYP_LIB_FILES
  liberty[fast]=$FAST_LIB_FILES
  rules=$RCX_RULES
else
  for corner in slow typical fast; do
    tag=${corner/typical/typ}
    shopt -s nullglob
    matches=("$kit"/lib/*_"$tag"_*.lib)
    shopt -u nullglob
    [ ${#matches[@]} -eq 1 ] || fail "$kit/lib holds ${#matches[@]} Liberty files for the $corner corner (*_${tag}_*.lib), not one"
    extra=ADDITIONAL_${tag^^}_LIBS
    liberty[$corner]="${matches[0]} ${!extra}"
  done
  shopt -s nullglob
  matches=("$kit"/*.rules)
  shopt -u nullglob
  [ ${#matches[@]} -eq 1 ] || fail "$kit holds ${#matches[@]} extraction rule files, not one"
  rules=${matches[0]}
fi
for corner in slow typical fast; do
  for file in ${liberty[$corner]}; do
    [ -s "$file" ] || fail "Liberty $file of the $corner corner is missing"
  done
done
[ -s "$rules" ] || fail "extraction rules $rules are missing"

# outputs of an earlier run go first, so that none passes for this run's
run=$out/run
rm -rf "$run"
rm -f "$out/$design".{gds,lef,v,physical.v,func.sdc,shift.sdc} \
      "$out/$design".{slow,typical,fast}.{lib,spef}
mkdir -p "$run"
cd "$run"
: > times.txt

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "handoff: $name"
  "$@" > "$run/$name.log" 2>&1 || { tail -n 20 "$run/$name.log" >&2; fail "$name failed, see $run/$name.log"; }
  echo "$name $((SECONDS - start)) s" | tee -a times.txt
}

openroad_step() {
  openroad -no_init -no_splash -exit "$@"
}

export HANDOFF_DATABASE=$database HANDOFF_DESIGN=$design HANDOFF_OUT=$out

# copies: layout, the level's slow and fast parasitics, and the sign-off
# constraints of each mode
copy_views() {
  cp -v "$final/$design.gds" "$out/$design.gds"
  cp -v "$final/$design.slow.spef" "$out/$design.slow.spef"
  cp -v "$final/$design.fast.spef" "$out/$design.fast.spef"
  for mode in func shift; do
    cat "$root/constraints/$design.$mode.sdc" ${SDC_EXTRA:-} > "$out/$design.$mode.sdc"
  done
}
step copies copy_views

# Timing models take the functional constraints without set_driving_cell and
# set_load. A driving cell on the clock port is counted into every arc, and
# the set_load would be added to the load of each output table.
model_constraints() {
  if grep -E '^\s*set_(driving_cell|load)\b.*\\$' "$out/$design.func.sdc"; then
    echo "a set_driving_cell or set_load runs on over several lines"
    return 1
  fi
  grep -v -E '^\s*set_(driving_cell|load)\b' "$out/$design.func.sdc" > "$run/$design.func.model.sdc"
  diff "$out/$design.func.sdc" "$run/$design.func.model.sdc" || true
}
step model_constraints model_constraints
export HANDOFF_SDC=$run/$design.func.model.sdc

step views openroad_step "$root/flow/handoff_views.tcl"

# one session per corner: with several corners loaded, the fast model takes
# the slow clock-to-output
for corner in typical slow fast; do
  if [ $corner = typical ]; then
    spef= extract=$rules
  else
    spef=$out/$design.$corner.spef extract=
  fi
  HANDOFF_CORNER=$corner HANDOFF_LIBERTY=${liberty[$corner]} HANDOFF_SPEF=$spef HANDOFF_RULES=$extract \
    step model_$corner openroad_step "$root/flow/handoff_model.tcl"
done

start=$SECONDS
echo "handoff: check"
status=0
openroad_step "$root/flow/handoff_check.tcl" > "$run/check.log" 2>&1 || status=$?
grep -E '^(pass|FAIL) ' "$run/check.log" || true
echo "check $((SECONDS - start)) s" | tee -a times.txt
[ $status -eq 0 ] || fail "check failed, see $run/check.log"
