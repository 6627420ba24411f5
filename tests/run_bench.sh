#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/bench
mkdir -p "$out"
period_ns=0.8888

# SOURCES
design=designs/tca_top.json
if [ -f "$design" ]; then
  mapfile -t sources < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
bench = design.get("bench") or {}
print("\n".join(design["files"] + [name for name in bench.get("files") or [] if not name.startswith("tb/")]))
' "$design")
  mapfile -t includes < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join("-I" + folder for folder in (design.get("inc") or []) + ((design.get("bench") or {}).get("inc") or [])))
' "$design")
else
  sources=($(ls rtl/*_pkg.sv 2>/dev/null) $(ls rtl/*.sv | grep -v '_pkg\.sv$'))
  includes=()
fi

# Kit cells such as the clock gate need the models too
for model in models/*.sv; do
  case " ${sources[*]} " in
    *" $model "*) ;;
    *) sources+=("$model") ;;
  esac
done
sources+=(tb/tca_tb.sv)
printf '%s\n' "${sources[@]}" > "$out/files.f"

# RUNS
default_runs=(
  "+test=workload" "+test=virus" "+test=core_reset" "+test=hreset" "+test=resets_both"
  "+test=zero" "+test=norms" "+test=extremes" "+test=order" "+test=stall" "+test=regs"
)
runs=()
if [ -f "$design" ]; then
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join((json.load(open(sys.argv[1])).get("bench") or {}).get("plusargs") or []))' "$design")
fi
[ ${#runs[@]} -eq 0 ] && runs=("${default_runs[@]}")
printf '%s\n' "${runs[@]}" > "$out/runs.txt"

# Another simulator can take the file list and the runs from here
[ "${1:-}" = "--prepare" ] && exit 0

# BUILD
echo "building the testbench into $out"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --x-initial unique --x-assign unique -j 4 --top-module tca_tb --Mdir "$out/obj" -o tca_tb \
     -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" "${includes[@]}" "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -m 5 '%Error' "$out/build.log"
  echo "FAIL: the testbench does not build, see $out/build.log"
  exit 1
fi

# The bench's verdict is its last line before the simulator's own closing lines
verdict() {
  awk '/^- .*Verilog \$finish|^- S i m u l a t i o n/ { exit } NF && !/^FIGURE / { last = $0 } END { print last }' "$1"
}

failed=0
total=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g; s/=/_/g')
  log="$out/$name.log"
  start=$EPOCHREALTIME
  # shellcheck disable=SC2086
  "$out/obj/tca_tb" $args +period_ns=$period_ns > "$log" 2>&1
  code=$?
  seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.2f", b - a }')
  total=$(awk -v a="$total" -v b="$seconds" 'BEGIN { printf "%.2f", a + b }')
  if [ $code -eq 0 ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log" && [ "$(verdict "$log")" = "BENCH PASS" ]; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-20s %s %6.1f s  %s\n' "$args" "$result" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  if [ $result = FAIL ]; then
    grep -m 3 -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/    /'
  fi
done

printf 'total %.1f s for %d runs (the limit is 40 s), %d failed\n' "$total" "${#runs[@]}" "$failed"
[ $failed -eq 0 ]
