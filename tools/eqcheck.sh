#!/usr/bin/env bash
# equivalence of a netlist from the layout flow against the RTL:
#   tools/eqcheck.sh TOP NETLIST WORKDIR LIBS RTL_FILES...
# The scan outputs leave both sides, scan_en is held at 0 and the spare
# cells leave the netlist. eqcheck refuses paths through links and inputs in its own folder,
# so it runs in the real work folder with its inputs in in/.
set -euo pipefail
top=$1; netlist=$2; work=$3; libs=$4; shift 4
hints=${EQCHECK_HINTS:-}
threads=${TOOL_THREADS:-4}
budget=${EQCHECK_BUDGET_S:-900}

rm -rf "$work" && mkdir -p "$work/in"
work=$(realpath "$work")

lib_args=()
for lib in $libs; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_args[@]}" --no-translate-off --threads "$threads" \
  --remove-port 'scan_out' -o "$work/in/ref.v" --findings "$work/in/ref.found" "$@" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# netlist copy without the scan outputs and the spare cells, which nothing reads
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r',\s*scan_out\s*\)', ')', text, count=1)
text = re.sub(r'\bscan_out\s*,\s*', '', text, count=1)
text = re.sub(r'^\s*output\s+\[1:0\]\s+scan_out\s*;\n', '', text, flags=re.M)
text = re.sub(r'^\s*assign\s+scan_out\[\d+\]\s*=.*;\n', '', text, flags=re.M)
text = re.sub(r'^\s*sg13g2_\w+\s+spare_\d+_\d+\s*\(.*?\);\n', '', text, flags=re.M | re.S)
open(sys.argv[2], 'w').write(text)
PY

# the synthesis run's hints guide the search for the gated registers
hint_line=""
if [ -n "$hints" ]; then
  [ -f "$hints/hints.lec" ] || { echo "equivalence: no hints.lec in $hints"; exit 1; }
  cp -r "$hints" "$work/in/hints"
  hint_line="hints: ['in/hints']"
  while read -r key; do hint_line+=$'\n'"$key"; done < <(sed -n 's/^# the job needs //p' "$hints/hints.lec")
fi

# x of the reference is a don't-care only where the findings show one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then golden_x=dont_care; fi

liberty=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0, test_mode: 0}
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
$hint_line
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then echo "equivalence of $top: not proved (exit $status)"; exit 1; fi
echo "equivalence of $top: proved"
