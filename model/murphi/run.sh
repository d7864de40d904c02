#!/usr/bin/env bash
# Protocol model runs
set -euo pipefail

build=${1:-build/model}
models=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
failed=0

if ! command -v rumur > /dev/null; then
  echo "run.sh: rumur is not installed (Debian package rumur)" >&2
  exit 1
fi
mkdir -p "$build"

# Generate and compile one verifier at four threads
generate() {
  local name=$1
  local source=$2
  local deadlock=$3

  echo "$name: generating the verifier"
  rumur --quiet --threads 4 --deadlock-detection "$deadlock" --pack-state off \
    --output "$build/$name.c" "$source"

  echo "$name: compiling"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
}

# Generate, compile and run one verifier
check() {
  local name=$1
  local source=$2
  local deadlock=$3

  generate "$name" "$source" "$deadlock"
  echo "$name: checking, log in $build/$name.log"
  local start=$SECONDS
  if "$build/$name" > "$build/$name.log" 2>&1 && grep -q "No error found" "$build/$name.log"; then
    echo "$name: passed, $(grep -E -o '[0-9]+ states' "$build/$name.log" | tail -1) in $((SECONDS - start)) s"
  else
    echo "$name: FAILED after $((SECONDS - start)) s"
    grep -A2 "trace for the error" "$build/$name.log" | grep -E "[[:alnum:]]" | grep -v "trace for the error" || true
    grep -E "not hit|error\(s\) found" "$build/$name.log" || true
    failed=1
  fi
}

# Copy a model with some of its constants set
sized_copy() {
  local source=$1
  local target=$2
  shift 2
  cp "$source" "$target"
  for setting in "$@"; do
    local name=${setting%%=*}
    if [ "$(grep -c "^  $name: .*;$" "$target")" -ne 1 ]; then
      echo "run.sh: constant $name is not in $target exactly once" >&2
      exit 1
    fi
    sed -i "s/^  $name: .*;$/  $name: ${setting#*=};/" "$target"
  done
}

# Lists model, once with contexts and any-source, once with both wildcards
sized_copy "$models/tmu_lists.m" "$build/tmu_lists_contexts.m" CONTEXTS=2 TAGS=1
sized_copy "$models/tmu_lists.m" "$build/tmu_lists_tags.m" CONTEXTS=1 TAGS=2
check tmu_lists_contexts "$build/tmu_lists_contexts.m" stuck
check tmu_lists_tags "$build/tmu_lists_tags.m" stuck

# Remove from a copied model the covers that its run cannot reach
drop_covers() {
  local target=$1
  shift
  for cover in "$@"; do
    if [ "$(grep -c "cover \"$cover\"" "$target")" -ne 1 ]; then
      echo "run.sh: cover \"$cover\" is not in $target exactly once" >&2
      exit 1
    fi
    sed -i "/cover \"$cover\"/d" "$target"
  done
}

# Pipeline model with four requests, with five and no head-table errors,
# and with three and the reads of the engines outside the model
age_cover="write forced by its age"
outside_cover="read of an outside engine ahead of a waiting word"
sized_copy "$models/tmu_pipeline.m" "$build/tmu_pipeline.m" REQUESTS=4
drop_covers "$build/tmu_pipeline.m" "$age_cover" "$outside_cover" "pass refused for a bin of the older port"
sized_copy "$models/tmu_pipeline.m" "$build/tmu_pipeline_five.m" REQUESTS=5 HEAD_ERRORS=false
drop_covers "$build/tmu_pipeline_five.m" "$age_cover" "$outside_cover" "corrected word written back" "uncorrectable word answered"
sized_copy "$models/tmu_pipeline.m" "$build/tmu_pipeline_age.m" REQUESTS=3 OUTSIDE_READS=true
drop_covers "$build/tmu_pipeline_age.m" "pass refused for a bin of the older port" "walker loses its bank" "overflow"
check tmu_pipeline "$build/tmu_pipeline.m" off
check tmu_pipeline_five "$build/tmu_pipeline_five.m" off
check tmu_pipeline_age "$build/tmu_pipeline_age.m" off

# Generate, compile and run one verifier that must fail the named invariant
check_fails() {
  local name=$1
  local source=$2
  local deadlock=$3
  local expected=$4

  generate "$name" "$source" "$deadlock"
  echo "$name: checking, log in $build/$name.log"
  local start=$SECONDS
  if ! "$build/$name" > "$build/$name.log" 2>&1 && grep -q "$expected\" failed" "$build/$name.log"; then
    echo "$name: failed as expected ($expected), $(grep -E -o '[0-9]+ states' "$build/$name.log" | tail -1) in $((SECONDS - start)) s"
  else
    echo "$name: FAILED, the run did not end with \"$expected\" after $((SECONDS - start)) s"
    grep -E "failed|not hit|error\(s\) found|No error found" "$build/$name.log" || true
    failed=1
  fi
}

# Bank order model of release 1.2, with every order bit at four walkers and
# with the order cut to the observed walker at five. Release 1.1 must fail
# the bound of 1.2.
sized_copy "$models/tmu_bank_order.m" "$build/tmu_bank_order.m" WALKERS=4 GAP=4 WAIT_BOUND=12 FULL_ORDER=true
sized_copy "$models/tmu_bank_order.m" "$build/tmu_bank_order_five.m" WALKERS=5 GAP=6 WAIT_BOUND=16
sized_copy "$models/tmu_bank_order.m" "$build/tmu_bank_order_age.m" WALKERS=4 GAP=4 WAIT_BOUND=12 FULL_ORDER=true AGE_ORDER=true
check tmu_bank_order "$build/tmu_bank_order.m" stuck
check tmu_bank_order_five "$build/tmu_bank_order_five.m" stuck
check_fails tmu_bank_order_age "$build/tmu_bank_order_age.m" stuck "request waits too long"

if [ "$failed" -ne 0 ]; then
  echo "protocol models: FAILED"
  exit 1
fi
echo "protocol models: passed"
