#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
out=${XCHECK_OUT:-build/checks/xcheck}
mkdir -p "$out"
log=$out/xcheck.log
rm -f "$log"

# shellcheck disable=SC2206
rtl=(${XCHECK_RTL:?the RTL files of tca_top and tca_head})
for file in "${rtl[@]}" models/*.sv checks/xcheck_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "FAIL xcheck: $file is missing"
    exit 1
  fi
done
printf '%s\n' "${rtl[@]}" models/*.sv checks/xcheck_tb.sv | awk '!seen[$0]++' > "$out/files.f"

tools/simulate.sh "$log" "$out/files.f" xcheck_tb
code=$?

grep -E '^XCHECK (PASS|FAIL) ' "$log" | sed -E 's/^XCHECK (PASS|FAIL) /\1 /'
passed=$(grep -c '^XCHECK PASS ' "$log")
failed=$(grep -c '^XCHECK FAIL ' "$log")
if [ "$code" -ne 0 ] || ! grep -q '^XCHECK DONE' "$log" || [ $((passed + failed)) -ne 6 ]; then
  echo "FAIL simulation: exit $code, $((passed + failed)) of 6 results, see $log"
  grep -m 5 -i -E 'error|fatal' "$log"
  echo "four-state check of tca_top: failed"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "four-state check of tca_top: $failed failed"
  exit 1
fi
echo "four-state check of tca_top: all passed"
