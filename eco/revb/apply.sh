#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/revb
rm -rf "$out"
mkdir -p "$out/doc"
cp -r rtl tb "$out/"
cp doc/plan.rst doc/interface.rst "$out/doc/"

# every hunk must apply without fuzz, or the copy is not revision B
for part in rtl tb spec; do
  if ! patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d "$out" < "eco/revb/$part.patch"; then
    echo "FAIL revb: eco/revb/$part.patch does not apply to revision A" >&2
    exit 1
  fi
done

echo "revision B written to $out"
