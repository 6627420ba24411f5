#!/bin/sh
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/unit/softmax"
mkdir -p "$out"

python3 "$here/make_vectors.py" --out "$out/vectors"

cd "$here"
verilator --binary --timing --assert -j 4 \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module tb_softmax --Mdir "$out/obj" -o tb_softmax \
  -F files.f > "$out/build.log" 2>&1 || {
    tail -40 "$out/build.log"
    exit 1
  }

status=0
"$out/obj/tb_softmax" +vectors="$out/vectors" +verilator+seed+${SEED:-1} "$@" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
exit $status
