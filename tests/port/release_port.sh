#!/bin/sh
# The 943 ps part's plane buffer as module plane_buffer_release, in OUT.
# usage: tests/port/release_port.sh OUT
set -eu
out=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out/release/rtl"
cp "$root/rtl/plane_buffer.sv" "$root/rtl/revision.sv" "$out/release/rtl/"
patch -R -p1 -d "$out/release" --no-backup-if-mismatch < "$root/grade/rtl.patch" > /dev/null \
  || { echo "the grade's patch does not come back out of rtl/" >&2; exit 1; }
grep -q "u_port_gate" "$out/release/rtl/plane_buffer.sv" \
  || { echo "no port gate in the reversed plane buffer" >&2; exit 1; }
sed 's/^module plane_buffer$/module plane_buffer_release/' "$out/release/rtl/plane_buffer.sv" \
  > "$out/plane_buffer_release.sv"
grep -q '^module plane_buffer_release$' "$out/plane_buffer_release.sv" \
  || { echo "plane_buffer_release: module not renamed" >&2; exit 1; }
