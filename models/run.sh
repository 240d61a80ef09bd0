#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-$(mktemp -d)}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$work"

command -v rumur >/dev/null || { echo "FAIL: rumur not installed (apt package rumur)"; exit 1; }

failed=0
for model in crossing pick; do

  # GENERATE AND COMPILE
  if ! rumur --quiet --threads "$threads" --output "$work/$model.c" "$here/$model.m"; then
    echo "FAIL $model: rumur could not generate the verifier"
    failed=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$work/$model" "$work/$model.c" -lpthread; then
    echo "FAIL $model: verifier did not compile"
    failed=1
    continue
  fi

  # CHECK
  start=$(date +%s)
  timeout "$limit" "$work/$model" >"$work/$model.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* rules fired.*/\1/p' "$work/$model.log" | tail -1)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $model: no result within $limit s"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$work/$model.log" || [ -z "$states" ]; then
    echo "FAIL $model: ${states:-unknown} states, $seconds s (exit $status)"
    grep -m 3 -E "failed|deadlock|read of undefined|liveness" "$work/$model.log"
    echo "trace in $work/$model.log"
    failed=1
  else
    echo "PASS $model: $states states, $seconds s"
  fi
done

# MUTANT PROOFS
python3 "$here/mutants/prove.py" --work "$work/mutants" || failed=1
python3 "$here/mutants/wb_check.py" --work "$work/wb" || failed=1

exit $failed
