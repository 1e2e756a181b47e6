#!/usr/bin/env bash
# top-level testbench at collision depth 7 in Verilator, on the vectors the model wrote for
# that depth. UNIT_RTL runs it against another copy of rtl/ (with the design description
# beside it), UNIT_BUILD moves the outputs.
set -euo pipefail

cd "$(dirname "$0")/../.."
rtl=${UNIT_RTL:-rtl}
out=${UNIT_BUILD:-build/unit}/depth7
threads=${UNIT_THREADS:-3}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

runs=(
  "+test=workload +seed=1 +case=depth7/workload"
  "+test=backpressure +seed=3 +case=depth7/noisy"
  "+test=part_bist +seed=4 +case=depth7/noisy"
  "+test=input_hold +seed=8 +case=depth7/noisy"
)

mapfile -t design < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[2]))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)
' "$rtl" "$(dirname "$rtl")/design.json")
sources=(
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v
  "${design[@]}"
  tb/sccc_tb.sv
)
libraries=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")

for file in "${sources[@]}" "${libraries[@]}"; do
  [[ -f $file ]] || { echo "missing $file"; exit 1; }
done
mkdir -p "$out"

echo "== depth 7, Verilator build"
status=0
# the testbench's initial process is one coroutine of some 100,000 lines, which the C++ compiler takes over
# half an hour on at -Os and under two minutes at -O0
timeout 3600 verilator -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --binary --timing --assert -j "$threads" --timescale 1ns/1ps -DFUNCTIONAL -DSCCC_COLLISION_DEPTH=7 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module sccc_tb --Mdir "$out/verilator" -o sccc_tb \
  tb/unit/verilator.vlt "${sources[@]}" $(printf -- '-v %s ' "${libraries[@]}") \
  > "$out/build.log" 2>&1 || status=$?
if [[ $status -ne 0 ]]; then
  grep -A4 '%Error' "$out/build.log" | head -n 30
  echo "build failed"
  exit 1
fi

failed=0
for args in "${runs[@]}"; do
  log="$out/run$(echo "$args" | tr -d '+ ' | tr '=/' '__').log"
  status=0
  timeout 300 "$out/verilator/sccc_tb" $args +period_ns=8.333 > "$log" 2>&1 || status=$?
  if [[ $status -eq 0 ]] && ! grep -q 'BENCH FAIL\|%Error' "$log" && grep -qx 'BENCH PASS' "$log"; then
    echo "$args: pass"
  else
    echo "$args: FAIL (exit $status)"
    grep -m 3 'BENCH FAIL\|%Error' "$log" || tail -n 5 "$log"
    failed=1
  fi
done
exit "$failed"
