#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL by eqcheck, scan held off
# usage: tools/equiv.sh FOLDER NETLIST STAGES (settings in DESIGN_NAME, EQUIV_* variables)
set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
rm -rf "$work"
mkdir -p "$work/in"

libraries=()
for library in $EQUIV_LIBS; do
    libraries+=(--lib "$library")
done
parameters=()
for assignment in $EQUIV_PARAMETERS; do
    parameters+=(-G "$assignment")
done

# reference from the RTL, without the scan outputs that only the layout drives
gatesyn ref --top "$DESIGN_NAME" "${libraries[@]}" "${parameters[@]}" --remove-port scan_out \
    --threads "$EQUIV_THREADS" --findings "$work/in/findings.txt" -o "$work/in/reference.v" $EQUIV_RTL

# the netlist without its scan outputs
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"(module\s+\w+\s*\()([^;]*)\);", lambda m: m.group(1) + re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", m.group(2)) + ");", text, count=1)
text, count = re.subn(r"^\s*output\s+\[3:0\]\s+scan_out\s*;", "  wire [3:0] scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("equiv.sh: no scan_out port in the netlist")
open(sys.argv[2], "w").write(text)
PYTHON

cp -r "$stages" "$work/in/stages"

# An x of the RTL may take any value only where the reference has one.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

libraries_yaml=$(printf "'%s', " $EQUIV_LIBS)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: $DESIGN_NAME
verilog_design2_top: $DESIGN_NAME
liberty_files: [${libraries_yaml%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk, reg_clk]
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, reg_rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence check failed with exit code $status (0 passes, 1 differs, 2 no answer); see $work/run.log"
    exit 1
fi
