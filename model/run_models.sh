#!/usr/bin/env bash
# ==============================================================
# run_models.sh  model-check the controller port and issue pipeline
# ==============================================================

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
models="chan_port chan_pipe"
threads=4
limit_s=300

# ==============================================================
# Tools
# ==============================================================

for tool in rumur cc; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (rumur is the Debian package rumur)"
    exit 1
  fi
done

status=0

# ==============================================================
# Generate, compile and run each checker
# ==============================================================

for model in $models; do
  work="$root/build/model/$model"
  rm -rf "$work"
  mkdir -p "$work"

  if ! rumur --threads "$threads" --colour off \
         --output "$work/$model.c" "$root/model/$model.m" > "$work/rumur.log" 2>&1; then
    echo "FAIL: $model: rumur did not generate a checker (see $work/rumur.log)"
    status=1
    continue
  fi

  if ! cc -O2 -mcx16 -o "$work/$model" "$work/$model.c" -lpthread > "$work/cc.log" 2>&1; then
    echo "FAIL: $model: checker did not compile (see $work/cc.log)"
    status=1
    continue
  fi

  start=$(date +%s%N)
  set +e
  timeout "$limit_s" "$work/$model" > "$work/check.log" 2>&1
  code=$?
  set -e
  elapsed_ms=$(( ($(date +%s%N) - start) / 1000000 ))

  summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$work/check.log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ "$code" -eq 124 ]; then
    echo "FAIL: $model: no result within $limit_s s"
    status=1
  elif [ "$code" -ne 0 ] || ! grep -q 'No error found' "$work/check.log" || [ -z "$summary" ]; then
    echo "FAIL: $model: exit $code (see $work/check.log)"
    sed -n '/error trace for the error/,+2p' "$work/check.log"
    status=1
  else
    printf 'PASS: %-10s %s wall %d.%03d s\n' "$model" "$summary" \
      $((elapsed_ms / 1000)) $((elapsed_ms % 1000))
  fi
done

exit $status
