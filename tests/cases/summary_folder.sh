#!/usr/bin/env bash
# Sign-off summary test results

set -euo pipefail

folder=${1:?usage: tests/cases/summary_folder.sh FOLDER}
rm -rf "$folder"
mkdir -p "$folder"

# Write one result: name, exit status, last line of output
result() {
  echo "$2" > "$folder/$1.status"
  printf '%s running\n%s\n' "$1" "$3" > "$folder/$1.log"
}

result good_check 0 "Scan check passed"
result failed_check 1 "FAIL SLVT share above the limit"
result rsm_slice.signoff 0 "SIGNOFF PASS"
result rsm_top.signoff 0 "SIGNOFF FAIL (2 checks failed)"
echo "summary_folder: wrote $folder"
