#!/bin/bash
# Model-check the link-memory protocol and pipeline models with rumur.
# Usage: run_models.sh [model.m ...]   (default: both models beside this script)
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/murphi}
threads=4
limit=300

if [ $# -eq 0 ]; then
  set -- "$here/bls_protocol.m" "$here/bls_pipeline.m"
fi

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "run_models: $tool not found (apt-get install rumur gcc coreutils)"
    exit 2
  fi
done

mkdir -p "$out" || exit 2
status=0

for model in "$@"; do
  name=$(basename "$model" .m)
  log=$out/$name.log

  if [ ! -f "$model" ]; then
    echo "$name: FAIL (no such model $model)"
    status=1
    continue
  fi

  # generate and compile
  if ! rumur --quiet --threads $threads --deadlock-detection stuck \
         --pack-state off --output "$out/$name.c" "$model" > "$log" 2>&1; then
    echo "$name: FAIL (rumur could not generate the verifier, see $log)"
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$log" 2>&1; then
    echo "$name: FAIL (verifier did not compile, see $log)"
    status=1
    continue
  fi

  # check
  start=$(date +%s)
  timeout $limit "$out/$name" > "$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -1)
  [ -n "$states" ] || states=unknown

  if [ $rc -eq 124 ]; then
    verdict="FAIL (time-out after ${limit} s)"
  elif [ $rc -ne 0 ]; then
    reason=$(grep -m1 -E 'failed|violated|deadlock|undefined value|not hit' "$log" | sed 's/^[[:space:]]*//')
    verdict="FAIL (${reason:-verifier exit $rc})"
  elif ! grep -q 'No error found' "$log" || [ "$states" = unknown ]; then
    verdict="FAIL (verifier summary not found in $log)"
  else
    verdict=PASS
  fi
  case $verdict in PASS) ;; *) status=1 ;; esac

  echo "$name: $states states, ${seconds} s, $verdict"
done

exit $status
