#!/usr/bin/env bash
# equivalence of a sign-off mutant with the RTL: tools/mutant_proof.sh MUTANT WORKDIR
set -euo pipefail

cd "$(dirname "$0")/.."
mutant=${1:?mutant number}
work=${2:?work folder}
threads=${TOOL_THREADS:-3}
budget=${EQCHECK_BUDGET_S:-600}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
lef=$platform/lef/sg13g2_tech.lef

# mutant 108: read_macro of a bank BIST engine is never reset
edit_108() {
  python3 - "$1" "$2" <<'PY'
import sys
text = open(sys.argv[1]).read()
old_reset = "      read_macro <= 1'b0;\n"
old_load = "      read_port <= running && op_read;\n      read_macro <= read_port;\n"
anchor = "  // the macro output arrives late in the cycle"
for old in (old_reset, old_load, anchor):
    if text.count(old) != 1:
        sys.exit(f"mutant_proof: the edit no longer matches the RTL at '{old.strip()}'")
text = text.replace(old_reset, "")
text = text.replace(old_load, "      read_port <= running && op_read;\n")
text = text.replace(anchor, "  always_ff @(posedge clk) begin\n    read_macro <= read_port;\n  end\n\n" + anchor)
open(sys.argv[2], "w").write(text)
PY
}

case $mutant in
  108)
    top=engine_sync_top
    edited=rtl/common/sccc_bist_engine.sv
    sources=(rtl/common/sccc_bist_engine.sv rtl/common/sccc_reset_sync.sv)
    # the bank engine as the top instantiates it: behind the core reset
    # synchronizer on the same clock, outside scan
    wrapper='module engine_sync_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [31:0] signature,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic [15:0] bist_din,
  output logic [15:0] bist_bm,
  input  logic [15:0] bist_dout
);
  logic core_rst_n;
  sccc_reset_sync u_core_reset (.clk(clk), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(core_rst_n));
  sccc_bist_engine #(.ADDR_W(9), .DATA_W(16)) u_engine (.rst_n(core_rst_n), .*);
endmodule'
    constants='{test_mode: 0}'
    reset='{rst_n: 0}'
    reset_cycles=2
    ;;
  *)
    echo "mutant_proof: no recipe for mutant $mutant"
    exit 1
    ;;
esac

for file in "${sources[@]}" "$lib" "$lef"; do
  [[ -f $file ]] || { echo "mutant_proof: missing $file"; exit 1; }
done

rm -rf "$work" && mkdir -p "$work/rtl" "$work/mutant" "$work/synth" "$work/check/in"
work=$(realpath "$work")

# reference and mutant sources
cp "${sources[@]}" "$work/rtl/"
cp "${sources[@]}" "$work/mutant/"
printf '%s\n' "$wrapper" > "$work/rtl/$top.sv"
cp "$work/rtl/$top.sv" "$work/mutant/"
"edit_$mutant" "$edited" "$work/mutant/$(basename "$edited")"
if cmp -s "$edited" "$work/mutant/$(basename "$edited")"; then
  echo "mutant_proof: the edit changed nothing"
  exit 1
fi
diff "$edited" "$work/mutant/$(basename "$edited")" > "$work/mutant.diff" || true

rtl_files=()
mutant_files=()
for file in "${sources[@]}"; do
  rtl_files+=("$work/rtl/$(basename "$file")")
  mutant_files+=("$work/mutant/$(basename "$file")")
done
rtl_files+=("$work/rtl/$top.sv")
mutant_files+=("$work/mutant/$top.sv")

# mutant netlist
echo "create_clock -name clk -period 8.333 [get_ports clk]" > "$work/synth/clk.sdc"
gatesyn --top "$top" --lib "$lib" --lef "$lef" --sdc "$work/synth/clk.sdc" --same-polarity \
  --threads "$threads" -o "$work/check/in/net.v" "${mutant_files[@]}" \
  > "$work/synth/synth.log" 2>&1 || { tail -20 "$work/synth/synth.log"; echo "mutant_proof: synthesis failed"; exit 1; }

# reference of the unedited RTL
gatesyn ref --top "$top" --lib "$lib" --no-translate-off --threads "$threads" \
  -o "$work/check/in/ref.v" --findings "$work/check/in/ref.found" "${rtl_files[@]}" \
  > "$work/check/ref.log" 2>&1 || { tail -20 "$work/check/ref.log"; echo "mutant_proof: no reference"; exit 1; }

# both sides from a reset held for two clock ticks, registers not paired; an x
# of the reference must be matched whatever it holds
cat > "$work/check/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$lib']
mode: reset
reset: $reset
reset_cycles: $reset_cycles
constants: $constants
golden_x: free
coarse_cells: true
clock: ['clk']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work/check"
status=0
timeout $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
verdict=$(grep -o 'Verdict: .*' run.log | tail -n 1 || true)
echo "mutant $mutant: ${verdict:-no verdict}"
if [[ $status -ne 0 ]] || [[ $verdict != "Verdict: EQUIVALENT (exit 0)"* ]]; then
  tail -n 5 run.log
  echo "mutant $mutant: not proved equivalent (exit $status)"
  exit 1
fi
echo "mutant $mutant: proved equivalent"
