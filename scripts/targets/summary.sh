#!/usr/bin/env bash
# summary.sh DIR NAME...: one line a target; fails unless each step exited 0
# and ended on a PASS line
dir=$1
shift
failed=0
echo "--- targets in $dir"
for name in "$@"; do
  verdict=$(grep -E '^(PASS|FAIL) ' "$dir/$name.log" 2>/dev/null | tail -1)
  status=$(cat "$dir/$name.rc" 2>/dev/null)
  if [[ -z $status ]]; then
    echo "FAIL $name: did not run"
    failed=$((failed + 1))
  elif [[ -z $verdict ]]; then
    echo "FAIL $name: no verdict line, exit status $status (see $dir/$name.log)"
    failed=$((failed + 1))
  elif [[ $status != 0 || $verdict != PASS* ]]; then
    [[ $verdict == PASS* ]] && verdict="FAIL $name: exit status $status after: $verdict"
    echo "$verdict"
    failed=$((failed + 1))
  else
    echo "$verdict"
  fi
done
echo "--- $failed of $# targets failed"
exit $((failed > 0))
