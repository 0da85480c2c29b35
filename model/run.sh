#!/bin/bash
# Protocol model checks

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-/var/cache/datolite-ptw/model}
threads=${MODEL_THREADS:-4}
limit=300

fail() {
  echo "model: FAIL: $*"
  exit 1
}

# Check the tools
command -v rumur >/dev/null || fail "rumur not found (Debian package rumur)"
command -v gcc >/dev/null || fail "gcc not found"
if [ "$threads" -lt 1 ] || [ "$threads" -gt 8 ]; then
  fail "MODEL_THREADS must be 1 to 8"
fi
mkdir -p "$build" || fail "cannot create $build"

# Generate, compile and run one model source
check() {
  local name=$1
  local source=$2
  local deadlock=stuck
  if [ "$name" = pipeline ] || [[ "$name" == pipeline_* ]]; then
    # The clock rule is always enabled, so progress is checked by the liveness properties.
    deadlock=off
  fi

  echo "model: $name: generating the checker"
  rumur --threads "$threads" --deadlock-detection "$deadlock" \
    --output "$build/$name.c" "$source" >"$build/$name.rumur.log" 2>&1 \
    || { cat "$build/$name.rumur.log"; fail "$name: rumur failed"; }

  echo "model: $name: compiling"
  gcc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
    >"$build/$name.gcc.log" 2>&1 \
    || { tail -20 "$build/$name.gcc.log"; fail "$name: gcc failed"; }

  echo "model: $name: checking with $threads threads (limit $limit s)"
  local start=$SECONDS
  timeout "$limit" "$build/$name" >"$build/$name.log" 2>&1
  local status=$?
  local elapsed=$((SECONDS - start))
  if [ $status -eq 124 ]; then
    fail "$name: no result within $limit s"
  fi
  grep -E '^\s+cover ' "$build/$name.log" | sed "s/^\s*/model: $name: /"
  local states
  states=$(grep -E '^\s+[0-9]+ states, ' "$build/$name.log" | sed 's/^\s*//')
  echo "model: $name: $states (wall $elapsed s)"
  LAST_LOG="$build/$name.log"
  LAST_STATUS=$status
}

# Require a clean result and every cover reached
require_pass() {
  local name=$1
  if ! grep -q 'No error found' "$LAST_LOG" || [ "$LAST_STATUS" -ne 0 ]; then
    grep -E -A3 'error trace for|violated' "$LAST_LOG" | head -20
    fail "$name: counterexample, full trace in $LAST_LOG"
  fi
  if grep -qE '^\s+cover .* hit 0 times' "$LAST_LOG"; then
    fail "$name: a cover was not reached"
  fi
  echo "model: $name: PASS"
}

mode=${1:-all}
case "$mode" in
  all)
    check messages "$here/ptw_messages.m"
    require_pass messages
    check pipeline "$here/ptw_pipeline.m"
    require_pass pipeline
    echo "model: 2 passed, 0 failed"
    ;;
  messages|pipeline)
    check "$mode" "$here/ptw_$mode.m"
    require_pass "$mode"
    ;;
  variant)
    [ $# -ge 3 ] || fail "variant needs a model and a rule constant"
    model=$2
    rule=$3
    shift 3
    source="$here/ptw_$model.m"
    [ -f "$source" ] || fail "no model $model"
    grep -qE "^  $rule: 1;" "$source" || fail "$rule is not a rule constant of $model"
    copy="$build/${model}_$rule.m"
    sed "s/^  $rule: 1;/  $rule: 0;/" "$source" >"$copy"
    for setting in "$@"; do
      sed -i "s/^  ${setting%%=*}: [0-9]*;/  ${setting%%=*}: ${setting#*=};/" "$copy"
    done
    # One thread gives the shortest counterexample.
    threads=1
    limit=900
    check "${model}_$rule" "$copy"
    if grep -q 'No error found' "$LAST_LOG"; then
      fail "${model}_$rule: no counterexample"
    fi
    grep -E -A2 'error trace for|violated' "$LAST_LOG" | head -6
    echo "model: ${model}_$rule: counterexample found as expected, trace in $LAST_LOG"
    ;;
  *)
    fail "unknown mode $mode (all, messages, pipeline, or variant MODEL RULE [NAME=VALUE ...])"
    ;;
esac
