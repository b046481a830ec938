#!/bin/bash
# Equivalence of the RTL with one mutant patch applied against the RTL as it stands, with gatesyn and eqcheck
#
# usage: tools/mutant_proof.sh PATCH WORK_DIR
#
# eqcheck takes a netlist as its second design, so the mutant is synthesized with tools/synth.tcl and two checks
# run: the mutant's netlist against the mutant's RTL (its synthesis), then against the unchanged RTL. Exit 0 only
# when both give exit 0 (equivalent). Exit 1 when the synthesis check passes and the second check does not, and
# exit 2 when anything before that fails. A time-out or a refused input is never a pass.

set -u

patch_file=$(realpath "$1")
work=$2
threads=${NUM_CORES:-3}
budget=${MUTANT_PROOF_BUDGET_S:-900}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# RTL files in the order of design.json
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 2

# eqcheck refuses symbolic links and inputs in its own folder, so it runs in the real work folder with its
# inputs one folder below
rm -rf "$work"
mkdir -p "$work/inputs" "$work/mutant" || exit 2
work=$(realpath "$work")
golden_files=""
mutant_files=""
for file in $rtl_files; do
  mkdir -p "$work/mutant/$(dirname "$file")"
  cp "$file" "$work/mutant/$file" || exit 2
  golden_files="$golden_files $(realpath "$file")"
  mutant_files="$mutant_files $work/mutant/$file"
done
if ! patch -s -p1 -d "$work/mutant" < "$patch_file"; then
  echo "mutant proof: $(basename "$patch_file") does not apply to the RTL" >&2
  exit 2
fi

# Word-level references of both designs
reference() {
  local name=$1
  shift
  gatesyn ref --top loess_tpg --lib "$cell_lib" --lib "$sram_lib" \
    --findings "$work/inputs/${name}_findings.txt" -o "$work/inputs/$name.v" "$@" > "$work/${name}_ref.log" 2>&1 || {
    echo "mutant proof: reference $name failed, see $work/${name}_ref.log" >&2
    exit 2
  }
}
reference golden $golden_files
reference mutant_rtl $mutant_files

# Mutant netlist
mkdir -p "$work/synth"
SYNTH_RTL="$mutant_files" SYNTH_SDC=$(realpath constraints/loess_tpg_func.sdc) SYNTH_DIR=$work/synth \
  NUM_CORES=$threads gatesyn tools/synth.tcl > "$work/synth/synth.log" 2>&1 || {
  echo "mutant proof: synthesis of the mutant failed, see $work/synth/synth.log" >&2
  exit 2
}
cp "$work/synth/loess_tpg.v" "$work/inputs/mutant.v"
cp -r "$work/synth/stages" "$work/inputs/stages"

# One check: golden, its boxes, extra constants
check() {
  local name=$1 golden=$2 constants=$3 reset_lines=${4:-}
  cat > "$work/$name.yaml" <<EOF
input_paths:
  - ['inputs/$golden.v', 'inputs/$golden.v.boxes']
  - ['inputs/mutant.v', 'inputs/$golden.v.boxes']
verilog_design1_top: loess_tpg
verilog_design2_top: loess_tpg
liberty_files: ['$cell_lib', '$sram_lib']
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk_core, clk_ro, clk_ref, clk_scan]
constants: {$constants}
control_rule: off
hints: ['inputs/stages']
threads: $threads
budget_wall_s: $budget
report_json: $name.json
log_file: $name.log
EOF
  [ -z "$reset_lines" ] || printf '%s\n' "$reset_lines" >> "$work/$name.yaml"
  (cd "$work" && timeout $((budget + 300)) eqcheck --config "$name.yaml" > "$name.out" 2>&1)
  local status=$?
  tail -n 3 "$work/$name.out"
  return $status
}

# The mutant's own synthesis
check synthesis mutant_rtl "scan_en: 0"
status=$?
echo "mutant proof: $(basename "$patch_file"): synthesis of the mutant, eqcheck exit $status"
[ "$status" -eq 0 ] || exit 2

# The mutant against the RTL, from reset as every bench run starts. scan_mode is held at 0 as well, because no bench
# run leaves functional mode.
check mutant golden "scan_mode: 0, scan_en: 0" "reset: {rst_core_n: 0, rst_ro_n: 0, rst_ref_n: 0}
reset_cycles: 4"
status=$?
echo "mutant proof: $(basename "$patch_file"): mutant against the RTL, eqcheck exit $status"
[ "$status" -eq 0 ] || exit 1
