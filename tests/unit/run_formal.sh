#!/bin/sh
# Runs the bank forwarding proof and its cover task.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FORMAL_BUILD:-$root/build/part/formal}
mkdir -p "$out"

command -v sby > /dev/null || { echo "sby not found"; exit 1; }

failed=0
for task in prove cover; do
  rm -rf "$out/$task"
  if (cd "$root/formal" && sby -f -d "$out/$task" bank_forwarding.sby "$task") > "$out/$task.log" 2>&1 \
     && grep -q "DONE (PASS" "$out/$task.log"; then
    echo "bank_forwarding $task: pass"
  else
    echo "bank_forwarding $task: FAIL (see $out/$task.log)"
    tail -5 "$out/$task.log"
    failed=1
  fi
done

exit $failed
