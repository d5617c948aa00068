#!/bin/sh
# Build the clock gating testbench with Verilator and run it from the repository root.
# usage: tests/gating/run.sh [+plusarg ...]
# RTL names another folder of design sources, OUT another build folder.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
rtl=${RTL:-rtl}
out=${OUT:-build/gating}
mkdir -p "$out"

# the design's own file list, then the bench
python3 - "$rtl" > "$out/sources.f" <<'PY'
import json
import sys

print("--top-module gating_tb")
for name in json.load(open("design.json"))["files"]:
    if name.startswith("rtl/"):
        name = sys.argv[1] + name[3:]
    print(name)
PY
cat tests/gating/gating_tb.f >> "$out/sources.f"

verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal \
  --Mdir "$out/obj" -o gating_tb -f "$out/sources.f" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log" >&2; exit 2; }
status=0
timeout 900 "$out/obj/gating_tb" "$@" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
[ "$status" -eq 0 ] || { echo "gating_tb: exit status $status" >&2; exit 1; }
grep -qx "BENCH PASS" "$out/run.log" || { echo "gating_tb: no BENCH PASS" >&2; exit 1; }
