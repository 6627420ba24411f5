#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
root=$PWD
level=tca_top
results=$(realpath -m "${EQUIV_RESULTS:-$root/build/eco/results}")
stages=$root/build/eco/synth/stages
# shellcheck disable=SC2206
libs=(${EQUIV_LIBS:?the cell and macro Liberty files})
# shellcheck disable=SC2206
rtl=(${EQUIV_RTL:?the RTL files of the level})

for input in "$results/6_final.odb" "$stages" "${libs[@]}" "${rtl[@]}"; do
  if [ ! -e "$input" ]; then
    echo "equivalence of $level: $input is missing"
    exit 1
  fi
done
mapfile -t libs < <(realpath "${libs[@]}")
mapfile -t rtl < <(realpath "${rtl[@]}")

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs one level below.
work=$(realpath -m "${EQUIV_WORK:-$root/build/eco/equivalence}")
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
cp -r "$stages" in/stages

# NETLIST
# The ECO's routed netlist without taps, fill and decaps, and without the scan outputs, which the
# RTL ties low and the stitch drives from the chains.
cat > netlist.tcl <<EOF
read_db $results/6_final.odb
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [\$bterm getName]]} {
        odb::dbBTerm_destroy \$bterm
    }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} in/netlist.v
EOF
laypnr -exit netlist.tcl > netlist.log 2>&1 || { tail -n 5 netlist.log; exit 1; }

# REFERENCE
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top $level "${lib_options[@]}" --remove-port scan_out \
  -o in/reference.v --findings reference.findings "${rtl[@]}" > reference.log 2>&1 || { tail -n 5 reference.log; exit 1; }

# JOB
# scan_en is held low, so the stitched chains are out of the comparison. The
# two clocks are asynchronous, so the control rule is off, and the heads are
# compared at their pins.
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'hclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: ${EQUIV_THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_WALL_S:-900}"
  echo "report_json: 'report.json'"
  echo "log_file: 'equivalence.log'"
} > job.yaml

# Only exit 0 is a proof. A difference is 1, and 2 is no answer.
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m 1 'Verdict' run.log || tail -n 3 run.log
echo "equivalence of the ECO netlist of $level with the patched RTL: exit $status (log in $work)"
exit $status
