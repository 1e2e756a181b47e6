#!/usr/bin/env bash
# each target script on clean, damaged and missing inputs written to DIR:
# the clean ones must pass, the others fail with the reasons listed.
# TARGET_PNR and TARGET_PYTHON name the layout shell and the Python with the
# klayout module, PLATFORM_DIR the platform whose LEFs the DEFs use.
set -uo pipefail
export PYTHONDONTWRITEBYTECODE=1
: "${TARGET_PNR:?is not set}" "${TARGET_PYTHON:?is not set}" "${PLATFORM_DIR:?is not set}"
cd "$(dirname "$0")/../../.."
out=$1
cases=tests/cases/targets_bad
lefs="$PLATFORM_DIR/lef/sg13g2_tech.lef $PLATFORM_DIR/lef/sg13g2_stdcell.lef"
rm -rf "$out"
mkdir -p "$out/logs"

# inputs
python3 $cases/ir_reports.py "$out/ir" || exit 1
$TARGET_PYTHON $cases/tm2_gds.py "$out/tm2" || exit 1
python3 $cases/spares_def.py "$out/spares" || exit 1
python3 $cases/utilization_def.py "$out/utilization" || exit 1
python3 $cases/decap_def.py "$out/decap" || exit 1

bad=0
# expect NAME pass|fail REASON... -- COMMAND...
expect() {
  local name=$1 outcome=$2
  shift 2
  local reasons=()
  while [[ $1 != -- ]]; do reasons+=("$1"); shift; done
  shift
  local log=$out/logs/$name.log status verdict
  "$@" > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^(PASS|FAIL) ' "$log" | tail -1)
  if [[ $outcome == pass ]]; then
    if [[ $status == 0 && $verdict == PASS* ]]; then
      echo "ok   $name passes: $verdict"
    else
      echo "BAD  $name should pass (exit $status): $verdict"
      bad=$((bad + 1))
    fi
    return
  fi
  if [[ $status == 0 || $verdict != FAIL* ]]; then
    echo "BAD  $name should fail (exit $status): $verdict"
    bad=$((bad + 1))
    return
  fi
  for reason in "${reasons[@]}"; do
    if ! grep -q -E -- "$reason" "$log"; then
      echo "BAD  $name fails, but not with '$reason': $verdict"
      bad=$((bad + 1))
      return
    fi
  done
  echo "ok   $name fails: $verdict"
}

ir=scripts/targets/ir_total.py
expect ir_clean pass -- python3 $ir "$out/ir/clean/part" "$out/ir/clean/top"
expect ir_over fail '^FAIL ir_total: VSS 2\.[0-9]+ % over 2\.0 %' -- python3 $ir "$out/ir/over/part" "$out/ir/over/top"
expect ir_garbled fail 'unparsed item drop/VSS' -- python3 $ir "$out/ir/garbled/part" "$out/ir/garbled/top"
expect ir_no_top fail 'top IR report missing' -- python3 $ir "$out/ir/clean/part" "$out/ir/none"

tm2=scripts/targets/tm2.py
expect tm2_clean pass -- $TARGET_PYTHON $tm2 part "$out/tm2/clean.gds"
expect tm2_bad fail '6 TopMetal2 shapes' 'TM2\.bR .*: 1 violating pairs' -- $TARGET_PYTHON $tm2 part "$out/tm2/bad.gds"
expect tm2_missing fail 'GDS .* is missing' -- $TARGET_PYTHON $tm2 top "$out/tm2/none.gds"

layout() { env TARGET_LEVEL=$1 TARGET_DB=$2 TARGET_LEFS="$3" $TARGET_PNR scripts/targets/$4.tcl; }
expect spares_clean pass -- layout case "$out/spares/clean.def" "$lefs" spares
expect spares_bad fail 'inputs open: spare_0_0/RESET_B' 'inputs not tied off: spare_0_0/D on logic_0' \
  'functional fanout: spare_0_1/Y' 'scan connections: spare_0_1/B on scan_en' 'spare cells 0\.[0-9]+ % of cell area' \
  'flip-flops over 120 um from a cluster' -- layout case "$out/spares/bad.def" "$lefs" spares
expect spares_tied fail '^FAIL spares case: spare cells 1\.40 % of cell area' '1 ties \(1\.59 % with them\)' \
  -- layout case "$out/spares/tied.def" "$lefs" spares
expect spares_missing fail 'none\.def is missing' -- layout case "$out/spares/none.def" "$lefs" spares
# an ECO's table of used spares that names a cell the layout lacks, or no spare at all
printf 'cell\tmaster\tdistance_um\tregister\tuse\tkind\nspare_9_4\tsg13g2_mux2_1\t10.0\tr\tx\tspare\n' > "$out/spares/used_absent.tsv"
printf 'cell\tmaster\tdistance_um\tregister\tuse\tkind\n_123_\tsg13g2_inv_1\t5.0\tr\tx\treused\n' > "$out/spares/used_none.tsv"
expect spares_used_absent fail 'used spare spare_9_4 is not in' -- \
  env TARGET_SPARES_USED="$out/spares/used_absent.tsv" bash -c "$(declare -f layout); layout case $out/spares/clean.def '$lefs' spares"
expect spares_used_none fail 'no used spare listed' -- \
  env TARGET_SPARES_USED="$out/spares/used_none.tsv" bash -c "$(declare -f layout); layout case $out/spares/clean.def '$lefs' spares"

top_lefs="$lefs $out/utilization/sccc_part.lef"
expect utilization_clean pass -- layout top "$out/utilization/clean.def" "$top_lefs" utilization
expect utilization_bad fail '^FAIL channel u_part1-u_part2: 60\.00 um' '37\.[0-9]+ % over its own area \(target 50 %\)' \
  -- layout top "$out/utilization/bad.def" "$top_lefs" utilization
expect utilization_missing fail 'none\.def is missing' -- layout part "$out/utilization/none.def" "$lefs" utilization

decap() {
  env TARGET_LEVEL=part TARGET_DB="$out/decap/$2" TARGET_LEFS="$lefs" TARGET_DECAP_LISTED="$out/decap/$1" \
    $TARGET_PNR scripts/targets/decap.tcl
}
expect decap_clean pass -- decap empty.txt clean.def
expect decap_own_list pass -- layout part "$out/decap/clean.def" "$lefs" decap
expect decap_bad fail '2 runs of plain filler' '3\.84 um at \(9\.60, 7\.56\)-\(13\.44, 11\.34\)' \
  '2\.40 um at \(8\.16, 11\.34\)-\(10\.56, 15\.12\)' -- decap empty.txt bad.def
expect decap_listed pass -- decap listed.txt bad.def
expect decap_partial fail '^FAIL decap part: 1 run of plain filler .* first 3\.84 um at \(9\.60, 7\.56\)' \
  'clock tree spare sites: 1 run' -- decap partial.txt bad.def
expect decap_garbled fail 'unparsed line 1 of' -- decap garbled.txt clean.def
expect decap_no_list fail 'none\.txt are missing' -- decap none.txt clean.def
expect decap_missing fail 'none\.def is missing' -- decap empty.txt none.def

if ((bad)); then
  echo "targets-bad: $bad cases did not behave"
  exit 1
fi
echo "targets-bad: every script passes its clean input and fails its damaged and missing ones for the expected reason"
