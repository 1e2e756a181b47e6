#!/usr/bin/env bash
# benches of release 1.3's power recovery: run_power_benches.sh queue|proof|part|top|faults ...
# POWER_RTL runs them against another copy of rtl/, POWER_BUILD moves the outputs.
set -euo pipefail

cd "$(dirname "$0")/../.."
root=$PWD
rtl=$(realpath "${POWER_RTL:-rtl}")
out=$(realpath -m "${POWER_BUILD:-build/power_bench}")
threads=${POWER_THREADS:-4}
(( threads > 4 )) && threads=4
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
libraries=(-v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v")
top_fault=(+sram_fault=g_bank[2].u_bank.u_array_b +sram_fault_row=300 +sram_fault_bit=5)

# design files of a description, taken from the RTL tree given
design_files() {
  python3 -c '
import json, sys
for name in json.load(open(sys.argv[2]))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)
' "$1" "$2"
}

# sources of a bench against an RTL tree
sources() {
  local bench=$1 tree=$2
  case $bench in
    queue)
      echo "$tree/top/sccc_bank_queue.sv" tb/power/sccc_queue_tb.sv ;;
    part)
      echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" $(design_files "$tree" designs/sccc_part.json) \
        tb/power/sccc_part_bist_tb.sv ;;
    top)
      echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
        $(design_files "$tree" design.json) tb/power/sccc_bist_top_tb.sv ;;
  esac
}

bench_top() {
  case $1 in
    queue) echo sccc_queue_tb ;;
    part) echo sccc_part_bist_tb ;;
    top) echo sccc_bist_top_tb ;;
  esac
}

bench_args() {
  case $1 in
    top) echo "${top_fault[@]}" ;;
    *) echo +seed=1 ;;
  esac
}

# a run passes with exit status 0, no error report and BENCH PASS as its last verdict
verdict() {
  local log=$1 status=$2
  grep -E '^(queue|part bist|top bist):' "$log" | tail -n 6 || true
  if [[ $status -ne 0 ]]; then
    echo "$log: exit status $status"
    return 1
  fi
  if grep -E 'Assertion failed|assertion failed|^%Error|^ERROR|^FATAL' "$log" | head -n 5 | grep .; then
    echo "$log: errors in the run"
    return 1
  fi
  grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 | grep -qx 'BENCH PASS' || {
    echo "$log: no BENCH PASS"
    return 1
  }
}

# two-state build; ASSERT=0 leaves the RTL's own assertions out, so that only the bench judges
verilator_build() {
  local dir=$1 bench=$2
  shift 2
  local checks=--assert
  [[ ${ASSERT:-1} == 1 ]] || checks=--no-assert
  mkdir -p "$dir"
  timeout 900 verilator --binary --timing $checks -j "$threads" --timescale 1ns/1ps -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module "$(bench_top "$bench")" --Mdir "$dir/verilator" -o bench \
    tb/unit/verilator.vlt "$@" "${libraries[@]}" > "$dir/build.log" 2>&1
}

run_simulations() {
  local bench=$1 tree=$2 dir=$out/$1 status failed=0
  local files
  read -ra files <<< "$(sources "$bench" "$tree")"
  for file in "${files[@]}"; do
    [[ -f $file ]] || { echo "missing $file"; return 1; }
  done

  echo "== $bench, Verilator"
  SECONDS=0
  status=0
  verilator_build "$dir" "$bench" "${files[@]}" || status=$?
  if [[ $status -ne 0 ]]; then
    grep -A4 '%Error' "$dir/build.log" | head -n 20
    echo "build failed"
    failed=1
  else
    status=0
    timeout 300 "$dir/verilator/bench" $(bench_args "$bench") > "$dir/verilator_run.log" 2>&1 || status=$?
    verdict "$dir/verilator_run.log" "$status" || failed=1
  fi
  echo "($SECONDS s with the build)"

  echo "== $bench, four-state simulator"
  SECONDS=0
  if [[ ! -x tools/sim_four_state.sh ]]; then
    echo "no four-state simulation hook in tools/"
    return 1
  fi
  status=0
  timeout 600 tools/sim_four_state.sh "$threads" "$(bench_top "$bench")" 1 -DFUNCTIONAL "${files[@]}" \
    "${libraries[@]}" $(bench_args "$bench") > "$dir/four_state_run.log" 2>&1 || status=$?
  verdict "$dir/four_state_run.log" "$status" || failed=1
  echo "($SECONDS s)"
  return "$failed"
}

# formal proof of the queue at depth 5 and width 16: k-induction, and covers that show the
# assumptions leave the queue full and empty
run_proof() {
  local queue=$1 dir=$2
  shift 2
  local defines=("$@") status
  mkdir -p "$dir"
  cat > "$dir/queue.sby" <<EOF
[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 8
cover: mode cover
cover: depth 16

[engines]
smtbmc yices

[script]
read_slang ${defines[*]} -G DEPTH=5 -G WIDTH=16 --top sccc_queue_props queue.sv sccc_queue_props.sv
prep -top sccc_queue_props

[files]
queue.sv $queue
sccc_queue_props.sv $root/tb/power/sccc_queue_props.sv
EOF
  status=0
  (cd "$dir" && timeout 600 sby -f queue.sby > sby.log 2>&1) || status=$?
  for task in prove cover; do
    echo "$task: $(cat "$dir/queue_$task/status" 2>/dev/null || echo 'no status')"
    grep -h 'summary: \(successful\|  failed\|  reached\|  unreached\)' "$dir/queue_$task/logfile.txt" 2>/dev/null \
      | sed 's/^SBY [0-9:]* //' | head -n 4 || true
  done
  [[ $status -eq 0 ]] && grep -q '^PASS' "$dir/queue_prove/status" && grep -q '^PASS' "$dir/queue_cover/status"
}

# a seeded fault must make the bench fail; the first report of the failure is shown
expect_failure() {
  local what=$1 bench=$2 dir=$3 status
  shift 3
  ASSERT=0 verilator_build "$dir" "$bench" "$@" || {
    grep -A4 '%Error' "$dir/build.log" | head -n 10
    echo "$what: FAIL, the build failed"
    return 1
  }
  status=0
  timeout 300 "$dir/verilator/bench" $(bench_args "$bench") > "$dir/run.log" 2>&1 || status=$?
  if verdict "$dir/run.log" "$status" > "$dir/verdict.log" 2>&1; then
    echo "$what: FAIL, the $bench bench passes"
    return 1
  fi
  echo "$what, $bench bench: $(grep -m 1 -E 'cycle [0-9]+: |^BENCH FAIL|%Error|%Fatal' "$dir/run.log")"
}

expect_proof_failure() {
  local what=$1 dir=$2 queue=$3
  shift 3
  if run_proof "$queue" "$dir" "$@" > "$dir.log"; then
    echo "$what: FAIL, the proof passes"
    return 1
  fi
  echo "$what, proof: $(grep -m 1 'failed assertion' "$dir.log" || head -n 1 "$dir.log")"
}

run_faults() {
  local failed=0 status define mutant dir
  local entries=$root/tb/power/faults/sccc_bank_queue_entries.sv

  # a queue with its own entry valid flags, as release 1.3 may keep them, passes both checks
  echo "== queue with entry valid flags"
  dir=$out/faults/entries
  status=0
  ASSERT=0 verilator_build "$dir/bench" queue "$entries" tb/power/sccc_queue_tb.sv || status=$?
  if [[ $status -eq 0 ]]; then
    timeout 300 "$dir/bench/verilator/bench" +seed=1 > "$dir/bench/run.log" 2>&1 || status=$?
    verdict "$dir/bench/run.log" "$status" || failed=1
  else
    echo "build failed"
    failed=1
  fi
  run_proof "$entries" "$dir/proof" || failed=1

  for define in QUEUE_FAULT_VALID_ON_RECEIPT QUEUE_FAULT_COUNT_ON_ARRIVAL QUEUE_FAULT_DATA_ON_ARRIVAL; do
    echo "== queue with entry valid flags, $define"
    dir=$out/faults/$define
    expect_failure "$define" queue "$dir/bench" "-D$define" "$entries" tb/power/sccc_queue_tb.sv || failed=1
    expect_proof_failure "$define" "$dir/proof" "$entries" "-D $define" || failed=1
  done

  for mutant in queue_data_on_arrival engine_restart part_gate_mode part_signature_bit_stuck cfg_sender_gate_busy \
                bank_gate_busy bank_phase_kept bist_en_mode_gate; do
    echo "== mutant $mutant"
    dir=$out/faults/$mutant
    if ! python3 tb/power/faults/mutants.py "$mutant" "$rtl" "$dir/rtl"; then
      failed=1
      continue
    fi
    case $mutant in
      queue_*)
        expect_failure "$mutant" queue "$dir/queue" $(sources queue "$dir/rtl") || failed=1
        expect_proof_failure "$mutant" "$dir/proof" "$dir/rtl/top/sccc_bank_queue.sv" || failed=1 ;;
      part_*)
        expect_failure "$mutant" part "$dir/part" $(sources part "$dir/rtl") || failed=1 ;;
      engine_*|cfg_*)
        expect_failure "$mutant" part "$dir/part" $(sources part "$dir/rtl") || failed=1
        expect_failure "$mutant" top "$dir/top" $(sources top "$dir/rtl") || failed=1 ;;
      *)
        expect_failure "$mutant" top "$dir/top" $(sources top "$dir/rtl") || failed=1 ;;
    esac
  done
  return "$failed"
}

mkdir -p "$out"
failed=0
for step in "$@"; do
  case $step in
    queue|part|top)
      run_simulations "$step" "$rtl" || failed=1 ;;
    proof)
      echo "== queue proof"
      SECONDS=0
      run_proof "$rtl/top/sccc_bank_queue.sv" "$out/proof" || failed=1
      echo "($SECONDS s)" ;;
    faults)
      run_faults || failed=1 ;;
    *)
      echo "unknown step $step, expected queue, proof, part, top or faults"
      failed=1 ;;
  esac
done
[[ $# -gt 0 ]] || { echo "no step given"; failed=1; }
exit "$failed"
