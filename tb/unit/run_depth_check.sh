#!/usr/bin/env bash
# elaboration of sccc_top at each collision depth, in Verilator and in the four-state simulator:
# depths 3 to 7 must elaborate, 2 and 8 must stop with an error that names COLLISION_DEPTH.
# UNIT_RTL checks another copy of rtl/ (with the design description beside it), UNIT_BUILD moves the outputs.
set -euo pipefail

cd "$(dirname "$0")/../.."
rtl=${UNIT_RTL:-rtl}
out=${UNIT_BUILD:-build/unit}/depth
threads=${UNIT_THREADS:-2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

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
)
libraries=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")

for file in "${sources[@]}" "${libraries[@]}" tools/sim_four_state.sh; do
  [[ -f $file ]] || { echo "missing $file"; exit 1; }
done
mkdir -p "$out"

# refused: a nonzero exit with the elaboration error; accepted: exit 0 and no such error
judge() {
  local what=$1 depth=$2 status=$3 log=$4 refused=0
  if [[ $status -ne 0 ]] && grep -q 'COLLISION_DEPTH' "$log" && grep -qi 'error' "$log"; then
    refused=1
  fi
  if [[ $depth -ge 3 && $depth -le 7 ]]; then
    if [[ $status -eq 0 ]]; then
      echo "depth $depth, $what: elaborates"
      return 0
    fi
    echo "depth $depth, $what: FAIL, does not elaborate (exit $status)"
  else
    if [[ $refused -eq 1 ]]; then
      echo "depth $depth, $what: refused, $(grep -m1 -o 'COLLISION_DEPTH [a-z].*' "$log")"
      return 0
    fi
    echo "depth $depth, $what: FAIL, not refused (exit $status)"
  fi
  tail -n 5 "$log"
  return 1
}

failed=0
for depth in 2 3 5 7 8; do
  status=0
  timeout 300 verilator --lint-only --timescale 1ns/1ps -Wno-lint -Wno-style -DFUNCTIONAL \
    -GCOLLISION_DEPTH="$depth" --top-module sccc_top tb/unit/verilator.vlt "${sources[@]}" \
    $(printf -- '-v %s ' "${libraries[@]}") > "$out/verilator_$depth.log" 2>&1 || status=$?
  judge Verilator "$depth" "$status" "$out/verilator_$depth.log" || failed=1

  # sccc_top alone as the top: with no clock the run ends at time 0 once it is elaborated
  status=0
  timeout 300 tools/sim_four_state.sh "$threads" sccc_top 1 -GCOLLISION_DEPTH="$depth" "${sources[@]}" \
    $(printf -- '-v %s ' "${libraries[@]}") > "$out/four_state_$depth.log" 2>&1 || status=$?
  judge "four-state simulator" "$depth" "$status" "$out/four_state_$depth.log" || failed=1
done
exit "$failed"
