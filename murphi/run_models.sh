#!/bin/sh
# usage: murphi/run_models.sh
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/murphi
mkdir -p "$build"

command -v rumur >/dev/null || { echo "rumur is not installed (apt package rumur)"; exit 1; }
command -v cc >/dev/null || { echo "no C compiler"; exit 1; }

failed=0
summary=$build/summary.txt
: > "$summary"

# run NAME MODEL DEADLOCK CONSTANT VALUE EXPECT
# EXPECT is "pass" or the name of the property that must fail
run() {
  name=$1
  model=$root/murphi/$2
  deadlock=$3
  constant=$4
  value=$5
  expect=$6

  variant=$build/$name.m
  sed "s/^  $constant: [a-z]*;/  $constant: $value;/" "$model" > "$variant"
  if ! grep -q "^  $constant: $value;" "$variant"; then
    echo "$name: constant $constant not found" | tee -a "$summary"
    failed=1
    return
  fi

  if ! rumur --threads 2 --deadlock-detection "$deadlock" --output "$build/$name.c" "$variant" > "$build/$name.rumur.log" 2>&1 \
     || ! cc -O2 -mcx16 -std=c11 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "$name: does not build" | tee -a "$summary"
    failed=1
    return
  fi

  start=$(date +%s)
  timeout 300 "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]+[0-9]+ states,' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

  if [ $status -eq 124 ]; then
    result="FAIL (timed out after 300 s)"
    failed=1
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
      result="pass"
    else
      result="FAIL (unexpected error)"
      failed=1
    fi
  elif [ $status -ne 0 ] && grep -q "$expect" "$build/$name.log"; then
    result="fails as expected: $expect"
  else
    result="FAIL (expected '$expect' to fail)"
    failed=1
  fi
  echo "$name: $result, $states, ${seconds} s" | tee -a "$summary"
}

run width_change width_change.m stuck MARKER_WIDTH true pass
run width_change_requested_width width_change.m stuck MARKER_WIDTH false "lanes read match the width sent"
run width_change_no_realign width_change.m stuck REALIGN false "lanes aligned at every marker"
run read_pipeline read_pipeline.m off SELECTED_FLAGS true pass
run read_pipeline_plan_flag read_pipeline.m off SELECTED_FLAGS false 'invariant "lockstep read starved" failed'

exit $failed
