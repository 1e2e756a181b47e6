#!/usr/bin/env bash
# unit testbenches of the top's memory system, two-state in Verilator and
# four-state in the simulator named by tools/tools.mk, then the collision
# depth check. UNIT_RTL runs them against another copy of rtl/, UNIT_BUILD
# moves the outputs.
set -euo pipefail

cd "$(dirname "$0")/.."
rtl=${UNIT_RTL:-rtl}
out=${UNIT_BUILD:-build/unit}
threads=4
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

sources=(
  "$rtl/common/sccc_dither_pkg.sv"
  "$rtl/common/sccc_bist_engine.sv"
  "$rtl/common/sccc_clock_gate.sv"
  "$rtl/common/sccc_sram_2p_512x16.sv"
  "$rtl/top/sccc_bank_bist.sv"
  "$rtl/top/sccc_bank_queue.sv"
  "$rtl/top/sccc_interleaver.sv"
  "$rtl/top/sccc_ext_bank.sv"
  "$rtl/top/sccc_ext_memory.sv"
  tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v
  tb/unit/sccc_ext_memory_tb.sv
)
libraries=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")

for file in "${sources[@]}" "${libraries[@]}"; do
  [[ -f $file ]] || { echo "missing $file"; exit 1; }
done
mkdir -p "$out"

# the last line a bench prints must be its pass line
verdict() {
  local log=$1 status=$2
  tail -n 40 "$log" | grep -E '^(case|random|units|BENCH)' || true
  if [[ $status -ne 0 ]]; then
    echo "$log: exit status $status"
    return 1
  fi
  if grep -E 'Assertion failed|assertion failed|^%Error|^ERROR' "$log" | head -n 5 | grep .; then
    echo "$log: errors in the run"
    return 1
  fi
  grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 | grep -qx 'BENCH PASS' || {
    echo "$log: no BENCH PASS"
    return 1
  }
}

failed=0

# two-state run
echo "== sccc_ext_memory_tb, Verilator"
status=0
timeout 600 verilator --binary --timing --assert -j "$threads" --timescale 1ns/1ps --unroll-stmts 16 \
  --top-module sccc_ext_memory_tb --Mdir "$out/verilator" -o sccc_ext_memory_tb \
  tb/unit/verilator.vlt "${sources[@]}" $(printf -- '-v %s ' "${libraries[@]}") \
  > "$out/verilator_build.log" 2>&1 || status=$?
if [[ $status -ne 0 ]]; then
  tail -n 20 "$out/verilator_build.log"
  echo "build failed"
  failed=1
else
  status=0
  timeout 120 "$out/verilator/sccc_ext_memory_tb" +verilator+error+limit+1000000 > "$out/verilator_run.log" 2>&1 || status=$?
  verdict "$out/verilator_run.log" "$status" || failed=1
fi

# four-state run
echo "== sccc_ext_memory_tb, four-state simulator"
if [[ ! -x tools/sim_four_state.sh ]]; then
  echo "no four-state simulation hook in tools/"
  failed=1
else
  status=0
  timeout 600 tools/sim_four_state.sh "$threads" sccc_ext_memory_tb 1 \
    "${sources[@]}" $(printf -- '-v %s ' "${libraries[@]}") \
    > "$out/four_state_run.log" 2>&1 || status=$?
  verdict "$out/four_state_run.log" "$status" || failed=1
fi

# elaboration of the top at each collision depth
echo "== collision depth check"
tb/unit/run_depth_check.sh || failed=1

exit "$failed"
