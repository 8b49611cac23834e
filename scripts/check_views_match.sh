#!/bin/bash
# Compare view files of two folders byte for byte
# Usage: scripts/check_views_match.sh COMMITTED BUILT FILE...
# The top is built on the committed slice views while the slice is built; this check shows that
# the slice build wrote the same files. A missing folder or file fails, as does any difference.

if [ $# -lt 3 ]; then
  echo "FAIL usage: scripts/check_views_match.sh COMMITTED BUILT FILE..."
  exit 1
fi
committed=$1
built=$2
shift 2
failed=0
for name in "$@"; do
  for file in "$committed/$name" "$built/$name"; do
    if [ ! -s "$file" ]; then
      echo "FAIL $file is missing or empty"
      failed=1
    fi
  done
  [ $failed -ne 0 ] && continue
  if cmp -s "$committed/$name" "$built/$name"; then
    echo "same $name ($(wc -c < "$built/$name") bytes, sha256 $(sha256sum "$built/$name" | cut -c1-16))"
  else
    echo "FAIL $name differs from the committed view, first difference:"
    diff "$committed/$name" "$built/$name" | head -n 6
    failed=1
  fi
done
if [ $failed -ne 0 ]; then
  echo "VIEWS DIFFER: the top was built on views that this slice does not give"
  exit 1
fi
echo "VIEWS MATCH: $# files"
