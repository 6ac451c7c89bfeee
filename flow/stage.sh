#!/usr/bin/env bash
# usage: flow/stage.sh NAME OUTPUT INPUT... -- COMMAND...
# Runs COMMAND when the sha256 of the inputs and the command line differs
# from the stamp of the last good run, or when OUTPUT is missing.
set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -lt 2 ]; then
  echo "stage.sh: $name has no command" >&2
  exit 2
fi
shift

stamp=$BUILD_DIR/stamps/$name.sha256
log=$BUILD_DIR/logs/$name.log
mkdir -p "$BUILD_DIR/stamps" "$BUILD_DIR/logs" "$BUILD_DIR/reports"

digest=$({ printf '%s\n' "$*"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$name: inputs unchanged"
  exit 0
fi

rm -f "$stamp" "$output"
start=$(date +%s)
"$@" 2>&1 | tee "$log"
if [ ! -f "$output" ]; then
  echo "$name: $output was not written" >&2
  exit 1
fi
echo "$digest" > "$stamp"
echo "$name: $(($(date +%s) - start)) s" | tee -a "$BUILD_DIR/logs/times.txt"
