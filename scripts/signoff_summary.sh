#!/bin/bash
# Sign-off summary

if [ $# -lt 2 ]; then
  echo "FAIL usage: scripts/signoff_summary.sh FOLDER NAME..."
  exit 1
fi
folder=$1
shift
failed=0

# Report each check from its exit status and the last line of its output
for name in "$@"; do
  status_file="$folder/$name.status"
  log_file="$folder/$name.log"
  if [ ! -f "$status_file" ] || [ ! -f "$log_file" ]; then
    echo "FAIL $name: no result"
    failed=1
    continue
  fi
  status=$(cat "$status_file")
  last=$(grep -v '^\s*$' "$log_file" | tail -n 1)
  if [ "$status" != "0" ]; then
    echo "FAIL $name (exit status $status): $last"
    failed=1
  elif [[ "$name" == *.signoff ]] && [[ "$last" != "SIGNOFF PASS"* ]]; then
    echo "OPEN $name: $last"
    failed=1
  else
    echo "PASS $name: $last"
  fi
done

if [ $failed -ne 0 ]; then
  echo "make signoff: not signed off"
  exit 1
fi
echo "make signoff: every level and check passed"
