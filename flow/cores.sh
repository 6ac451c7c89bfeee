#!/usr/bin/env bash
# usage: flow/cores.sh N COMMAND...
# Runs COMMAND once N of the machine's cores are free and holds them until it
# ends, so that stages and sign-off runs started side by side by make never
# ask for more threads than the machine has. Each core is a lock file under
# CORE_SLOT_DIR, CORE_SLOTS of them (default: nproc).
set -uo pipefail

need=$1
shift
slots=${CORE_SLOTS:-$(nproc)}
dir=${CORE_SLOT_DIR:-${TMPDIR:-/tmp}/cores.$(id -u)}
mkdir -p "$dir"
if [ "$need" -gt "$slots" ]; then
  need=$slots
fi

waited=0
while true; do
  exec {guard}>"$dir/guard"
  flock "$guard"
  held=()
  for ((slot = 0; slot < slots && ${#held[@]} < need; slot++)); do
    exec {fd}>"$dir/slot$slot"
    if flock -n "$fd"; then
      held+=("$fd")
    else
      exec {fd}>&-
    fi
  done
  if [ "${#held[@]}" -eq "$need" ]; then
    exec {guard}>&-
    break
  fi
  for fd in "${held[@]}"; do
    exec {fd}>&-
  done
  exec {guard}>&-
  if [ "$waited" -eq 0 ]; then
    echo "cores: waiting for $need of $slots cores: $*"
  fi
  waited=$((waited + 5))
  sleep 5
done
if [ "$waited" -gt 0 ]; then
  echo "cores: $need cores after $waited s: $*"
fi

"$@"
