#!/bin/sh
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
lanes=${1:-16}
[ $# -gt 0 ] && shift
out=$root/build/unit/head/lanes$lanes
mkdir -p "$out"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module tb_head -GLANES="$lanes" \
  -Mdir "$out" -F "$here/files.f" >"$out/build.log" 2>&1 || {
    tail -40 "$out/build.log"
    exit 1
  }

"$out/Vtb_head" "$@"
