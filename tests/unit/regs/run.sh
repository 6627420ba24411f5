#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$(cd "${RTL_DIR:-$root/rtl}" && pwd)
out="$root/build/unit/regs"
mkdir -p "$out"

verilator --binary --timing --assert -j 4 \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_regs --Mdir "$out/obj" -o tb_regs \
  "$rtl/tca_pkg.sv" "$rtl/ahb_regs.sv" \
  "$root/tests/unit/regs/tb_regs.sv" > "$out/build.log" 2>&1 || {
    tail -40 "$out/build.log"
    exit 1
  }

status=0
"$out/obj/tb_regs" +verilator+seed+${SEED:-1} +verilator+quiet > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
exit $status
