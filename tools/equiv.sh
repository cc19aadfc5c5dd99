#!/usr/bin/env bash
set -euo pipefail

source "$(dirname "$0")/equiv_common.sh"

# The checker refuses a path through a symbolic link and inputs in its working folder,
# so it runs in the real folder with its inputs one level below.
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

# reference from the RTL, without the scan outputs
port_options=()
for port in $SCAN_OUTPUTS; do
    port_options+=(--remove-port "$port")
done
gatesyn ref --top "$TOP" -G "NUM_LANES=$NUM_LANES" "${lib_options[@]}" "${port_options[@]}" \
    --threads "$THREADS" --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES

# placed netlist, without the scan outputs
EQUIV_NETLIST="$work/in/net.v" laypnr -no_init -no_splash -exit -threads "$THREADS" tools/equiv_netlist.tcl

# Hints may not lie above the working folder either.
cp -r "$STAGES_DIR" "$work/in/stages"

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: $(yaml_list $LIB_FILES)
mode: replace
golden_x: free
coarse_cells: true
clock: $(yaml_list $CLOCK_PORTS)
control_rule: off
constants: {$(IFS=,; echo "${constants[*]}")}
hints: ['in/stages']
$(job_run_keys)
EOF

cd "$work"
exec eqcheck --config job.yaml
