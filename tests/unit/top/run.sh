#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/unit/top"
mkdir -p "$out"

verilator --binary --timing --assert -j 4 \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top --Mdir "$out/obj" -o tb_top \
  "$root/rtl/tca_pkg.sv" \
  $(ls "$root"/rtl/*.sv | grep -v tca_pkg.sv) \
  "$root"/models/*.sv \
  "$root/tests/unit/top/tb_top.sv" > "$out/build.log" 2>&1 || {
    tail -40 "$out/build.log"
    exit 1
  }

status=0
"$out/obj/tb_top" +verilator+seed+${SEED:-1} "$@" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
exit $status
