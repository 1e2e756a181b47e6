#!/usr/bin/env bash
# runs one target script: step.sh DIR NAME COMMAND... leaves DIR/NAME.log and
# DIR/NAME.rc and prints the script's own lines; the exit status is left to
# summary.sh, so that every step of a level runs
dir=$1
name=$2
shift 2
mkdir -p "$dir"
rm -f "$dir/$name.log" "$dir/$name.rc"
"$@" > "$dir/$name.log" 2>&1
echo $? > "$dir/$name.rc"
grep -v -e '^\[INFO' -e '^\[WARNING' -e 'generated-by' "$dir/$name.log" || true
exit 0
