#!/bin/sh
# Build one unit testbench with Verilator and run it from the repository root.
# usage: tests/unit/run.sh NAME [+plusarg ...]   (NAME.f gives the top module and the sources)
set -eu
name=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
list=$root/tests/unit/$name.f
out=$root/build/unit/$name
[ -f "$list" ] || { echo "no source list $list" >&2; exit 2; }
mkdir -p "$out"
cd "$root"

# the expected REVISION value, as the top-level testbench takes it
revision=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["defines"]["REVISION_VALUE"])') \
  || { echo "design.json gives the bench no REVISION_VALUE define" >&2; exit 2; }

verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal "-DREVISION_VALUE=$revision" \
  --Mdir "$out/obj" -o "$name" -f "$list" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log" >&2; exit 2; }
status=0
"$out/obj/$name" "$@" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
[ "$status" -eq 0 ] || { echo "$name: exit status $status" >&2; exit 1; }
grep -qx "BENCH PASS" "$out/run.log" || { echo "$name: no BENCH PASS" >&2; exit 1; }
