#!/bin/bash
# Usage: tools/equiv.sh NETLIST FOLDER
# Proves a layout netlist equal to the RTL in functional mode (scan_en held at 0, scan outputs left
# out of both sides). The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs one level down.
set -euo pipefail

netlist=$1
mkdir -p "$2/in"
work=$(realpath "$2")
rm -f "$work/equiv.log" "$work/report.json"

libs=()
for lib in $CELL_LIBS $MACRO_LIBS; do libs+=(--lib "$lib"); done

# REFERENCE
# A memory whose simulation model is among the sources stays a box, as in synthesis.
boxes=()
for lib in $MACRO_LIBS; do
    macro=$(basename "$lib" .lib)
    if grep -qE "^\s*module\s+$macro\b" $RTL_FILES; then boxes+=(--blackbox "$macro"); fi
done
gatesyn ref --top "$TOP" --threads "$THREADS" "${libs[@]}" "${boxes[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" $RTL_FILES

# CANDIDATE
# scan_out becomes an inner wire, and physical cells without pins are dropped.
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"^\s*output\s+\[15:0\]\s+scan_out\s*;", " wire [15:0] scan_out;", body, count=1, flags=re.M)
body = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", "", body, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
EOF

rm -rf "$work/in/stages"
cp -r "$SYNTH_DIR/stages" "$work/in/stages"

# JOB
quoted_libs=$(printf "'%s', " $CELL_LIBS $MACRO_LIBS)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_host', 'clk_reg', 'scan_clk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
log_file: equiv.log
EOF

cd "$work"
eqcheck --config job.yaml
