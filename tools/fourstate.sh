#!/bin/bash
# Four-state simulation runs

# Usage: fourstate.sh BUILD_DIR TOP "RUNS" FILE...
# RUNS holds one set of plusargs for each run, separated by commas. Every
# register and memory starts unknown. A run passes when it exits cleanly and
# prints FOURSTATE PASS. With FOURSTATE_GATES=1 the files hold gate-level
# netlists, which run without the cell models' timing blocks.
set -o pipefail
build=$1
top=$2
runs=$3
shift 3

# Keep the compile of a netlist to two threads beside the one that simulates
options=()
if [[ "${FOURSTATE_GATES:-0}" == 1 ]]; then
  options=(-nospecify --build-threads 2)
fi

mkdir -p "$build"
printf '%s\n' "$@" > "$build/files.f"

failed=0
IFS=',' read -ra run_list <<< "$runs"
for plusargs in "${run_list[@]}"; do
  name=$(echo "$plusargs" | tr -d '+ ' | tr '=' '_')
  log="$build/${name:-run}.log"
  echo "fourstate: $top $plusargs"
  # shellcheck disable=SC2086
  poppy sim -f "$build/files.f" --top "$top" --threads 1 "${options[@]}" $plusargs > "$log" 2>&1
  status=$?
  grep -E 'ERROR|FOURSTATE' "$log" | head -20
  if [[ $status -ne 0 ]] || ! grep -q '^FOURSTATE PASS' "$log"; then
    echo "fourstate: $plusargs failed (exit $status), see $log"
    failed=1
  fi
done
exit $failed
