#!/bin/sh
# Protocol model run

set -u

model=$1
build=$2
switch=${3:-}
expect=${4:-}

name=$(basename "$model" .m)
if [ -n "$switch" ]; then
  name="$name-$(echo "$switch" | tr 'A-Z_' 'a-z-')"
fi
mkdir -p "$build"

# write the variant with its switch turned off
if [ -n "$switch" ]; then
  if ! grep -q "^  $switch : true;" "$model"; then
    echo "$name: FAIL, no switch $switch in $model"
    exit 1
  fi
  sed "s/^  $switch : true;/  $switch : false;/" "$model" > "$build/$name.m"
else
  cp "$model" "$build/$name.m"
fi

# The message model has an idle rule, so a state without successors is a
# deadlock there. The pipeline clock always fires, so its deadlocks are states
# that only step to themselves.
deadlock=stuck
if grep -q '^rule "clock"' "$model"; then
  deadlock=stuttering
fi

# generate and compile the verifier
echo "$name: generating"
if ! rumur --quiet --deadlock-detection "$deadlock" --threads 1 --pack-state off \
    --set-capacity 268435456 --max-errors 1 \
    --output "$build/$name.c" "$build/$name.m"; then
  echo "$name: FAIL, rumur rejected the model"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
  echo "$name: FAIL, verifier did not compile"
  exit 1
fi

# run it, at most five minutes
echo "$name: checking"
start=$(date +%s)
timeout 300 "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | sed 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules.*/\1 states, \2 rules/')

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, timed out after ${seconds} s"
  exit 1
fi
if [ -z "$explored" ]; then
  echo "$name: FAIL, verifier ended with status $status and no summary"
  exit 1
fi

if [ -z "$switch" ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "$name: PASS, $explored, ${seconds} s"
    exit 0
  fi
  found=$(grep -A2 'error trace for the error' "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')
  echo "$name: FAIL, $found ($explored)"
  exit 1
fi

if grep -A2 'error trace for the error' "$build/$name.log" | grep -qF "$expect"; then
  echo "$name: PASS, counterexample '$expect', $explored, ${seconds} s"
  exit 0
fi
found=$(grep -A2 'error trace for the error' "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')
echo "$name: FAIL, expected '$expect', got '${found:-no error}' ($explored)"
exit 1
