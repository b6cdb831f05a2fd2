#!/bin/bash
# Testbench runs outside the sign-off list

# Usage: bench_hand.sh BUILD_DIR SEEDS "RUNS" FILE...
# RUNS holds one set of plusargs for each run, separated by commas. With
# SEEDS above 0 each run repeats once per seed, with every register and
# memory of hpt_top started from random two-state values; with 0 it runs
# once from the simulator's usual start. A run passes when it exits cleanly
# and its last line is BENCH PASS.
set -o pipefail
build=$1
seeds=$2
runs=$3
shift 3

mkdir -p "$build"
printf '%s\n' "$@" > "$build/files.f"

failed=0
IFS=',' read -ra run_list <<< "$runs"
for plusargs in "${run_list[@]}"; do
  name=$(echo "$plusargs" | tr -d '+ ' | tr '=' '_')
  for seed in $(seq 1 "$seeds") none; do
    [[ $seeds -gt 0 && $seed == none ]] && continue
    [[ $seeds -eq 0 && $seed != none ]] && continue
    start=()
    log="$build/$name.log"
    if [[ $seed != none ]]; then
      start=(--two-state=random:"$seed" --two-state-module hpt_top)
      log="$build/${name}_seed$seed.log"
    fi
    echo "bench_hand: $plusargs ${start[*]}"
    # shellcheck disable=SC2086
    poppy sim -f "$build/files.f" --top hpt_tb --threads 1 "${start[@]}" $plusargs +period_ns=1.111 > "$log" 2>&1
    status=$?
    if [[ $status -ne 0 ]] || [[ "$(tail -n 1 "$log")" != "BENCH PASS" ]]; then
      echo "bench_hand: $plusargs ${start[*]} failed (exit $status), see $log"
      tail -n 5 "$log"
      failed=1
    fi
  done
done
exit $failed
