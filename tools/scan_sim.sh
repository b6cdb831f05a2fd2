#!/bin/bash
# Scan shift simulation of netlists

# Usage: scan_sim.sh BUILD_DIR TOP PLUSARGS_FILE FILE...
# The cell models' timing blocks are left out, so the netlists run without
# delays. The run passes when it exits cleanly and prints SCAN PASS.
build=$1
top=$2
plusargs_file=$3
shift 3

mkdir -p "$build"
printf '%s\n' "$@" > "$build/files.f"
log="$build/sim.log"

echo "scan-sim: $top with $(wc -l < "$build/files.f") files, $(tr '\n' ' ' < "$plusargs_file")"
# shellcheck disable=SC2046
poppy sim -f "$build/files.f" --top "$top" -nospecify --threads "${SCAN_THREADS:-3}" \
  $(cat "$plusargs_file") > "$log" 2>&1
status=$?
grep -E '^\[hpt_scan_tb\] chain|ERROR|SCAN' "$log" | head -40
if [[ $status -ne 0 ]] || ! grep -q '^SCAN PASS' "$log"; then
  echo "scan-sim: failed (exit $status), see $log"
  exit 1
fi
