#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equivalence.sh
# eqcheck run of a netlist against the RTL
# ----------------------------------------------------------------------------

# Usage: tools/equivalence.sh WORK NETLIST STAGES THREADS RTL_FILES..
# Run from the repository root. Exits with eqcheck's code (0 only when the
# netlist is proved equal).

set -euo pipefail

top=glt
scan_outputs=scan_out

# eqcheck refuses paths through links (build/ is one) and inputs in its own
# working folder, so it runs in the real folder with its inputs in in/.
work=$(realpath -m "$1")
netlist=$2
stages=$3
threads=$4
shift 4
rtl_files=("$@")

rm -rf "$work"
mkdir -p "$work/in"

# Slow-corner cells and the SRAMs, as synthesis reads them
mapfile -t libraries < <(printf '%s\n' 'source flow/libraries.tcl' \
  'puts [join [concat $cell_libraries(slow) $macro_libraries] \n]' | tclsh)

library_flags=()
for library in "${libraries[@]}"; do
  library_flags+=(--lib "$library")
done

# Reference from the RTL, without the scan outputs that only the layout drives
gatesyn ref --top "$top" "${library_flags[@]}" --remove-port "$scan_outputs" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl_files[@]}"

python3 tools/drop_ports.py "$top" "$netlist" "$work/in/net.v" "$scan_outputs"
cp -r "$stages" "$work/in/stages"

quoted_libraries=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 3000
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict:' eqcheck.out || tail -n 5 eqcheck.out
exit $status
