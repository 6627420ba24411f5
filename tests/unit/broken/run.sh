#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out="$root/build/unit/broken"

# BROKEN COPIES
# Each copy breaks one rule that an internal check of a unit bench guards,
# and that bench must stop with the check's message.
list() {
  cat <<LIST
head_qk_read_in_pass2 head bank read and write in one cycle
head_send_window_open head holding register copied during a send
softmax_phase_b_early softmax two accesses in one cycle
softmax_phase_b_stretched softmax phase B restarted within a row
softmax_q_read_any_kind softmax Q norm store: write and read in one cycle
softmax_k_read_any_kind softmax K norm store: write and read in one cycle
top_tile_done_every_head top tile_done without a tile in the softmax
top_tlast_every_128 top last beat without a pending output
LIST
}

# ONE COPY
if [ $# -gt 0 ]; then
  name=$1
  line=$(list | grep "^$name ") || { echo "FAIL $name: not in the list"; exit 1; }
  bench=$(echo "$line" | cut -d' ' -f2)
  message=$(echo "$line" | cut -d' ' -f3-)
  copy="$out/$name"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$root/models" "$root/model" "$root/tests" "$copy/"
  if ! patch -d "$copy" -p1 -s --no-backup-if-mismatch < "$here/$name.patch"; then
    echo "FAIL $name: the patch does not apply"
    exit 1
  elif "$copy/tests/unit/$bench/run.sh" > "$copy.log" 2>&1; then
    echo "FAIL $name: the $bench bench passes"
    exit 1
  elif grep -qF "$message" "$copy.log"; then
    echo "PASS $name: the $bench bench stops on \"$message\""
    exit 0
  else
    echo "FAIL $name: the $bench bench fails, but not on \"$message\" ($copy.log)"
    exit 1
  fi
fi

# ALL COPIES
# Four at a time, each simulator build on four threads.
mkdir -p "$out"
rm -f "$out"/*.result
list | cut -d' ' -f1 | xargs -P 4 -I NAME sh -c '"$0" NAME > "$1/NAME.result" 2>&1' "$0" "$out"
status=0
for name in $(list | cut -d' ' -f1); do
  if [ -f "$out/$name.result" ]; then
    cat "$out/$name.result"
    grep -q '^PASS ' "$out/$name.result" || status=1
  else
    echo "FAIL $name: no result"
    status=1
  fi
done
exit $status
