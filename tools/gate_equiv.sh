#!/usr/bin/env bash
set -euo pipefail

source "$(dirname "$0")/equiv_common.sh"

# The checker refuses a path through a symbolic link and inputs in its working folder.
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in" "$work/lower"


# both releases elaborated with the kit cells as boxes
gatesyn ref --top "$TOP" -G "NUM_LANES=$NUM_LANES" "${lib_options[@]}" --threads "$THREADS" \
    --findings "$work/in/golden.findings" -o "$work/in/golden.v" $GOLDEN_FILES > "$work/golden_ref.log" 2>&1 \
    || (tail -20 "$work/golden_ref.log"; exit 1)
gatesyn ref --top "$TOP" -G "NUM_LANES=$NUM_LANES" "${lib_options[@]}" --threads "$THREADS" \
    --findings "$work/lower/candidate.findings" -o "$work/lower/candidate_ref.v" $RTL_FILES > "$work/candidate_ref.log" 2>&1 \
    || (tail -20 "$work/candidate_ref.log"; exit 1)

# The checker reads word cells in the golden only, so the new release is lowered to bit cells.
LOWER_IN="$work/lower/candidate_ref.v" LOWER_OUT="$work/in/candidate.v" \
    yosys -q -l "$work/lower.log" -c tests/lower_rtl.tcl > /dev/null \
    || (tail -20 "$work/lower.log"; exit 1)

# Each clock gate stands for the load enable of the registers on its output. The registers
# are paired by name and compared bit by bit, so a gate that closes while its register must
# load is a difference.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/golden.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: $(yaml_list $LIB_FILES)
registers: paired
golden_x: free
coarse_cells: true
fine_cells: both
clock: $(yaml_list $CLOCK_PORTS)
control_rule: off
clock_gates: as_enables
constants: {$(IFS=,; echo "${constants[*]}")}
$(job_run_keys)
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
cd - > /dev/null
python3 tools/gate_equiv_report.py "$work" "$status"
