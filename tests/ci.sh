#!/usr/bin/env bash
# The project's test command: model, sign-off function checks, the flow to global placement, early sign-off and the floorplan check.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
OUT=build/ci
mkdir -p $OUT
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" >$OUT/$name.log 2>&1; then
    passed=$((passed + 1))
    tail -3 $OUT/$name.log
    echo "--- $name: pass, $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -30 $OUT/$name.log
    echo "--- $name: FAIL, $((SECONDS - start)) s"
  fi
}

# reference model
step model_selftest python3 -m unittest discover model/tests
step model_linebuffer python3 model/run.py linebuffer

# sign-off function groups, both levels side by side, and the top's planted faults
signoff run signoff/ipr_pipe.toml --only lock,design,bench,mutants,coverage --out $OUT/signoff_pipe >$OUT/signoff_pipe.log 2>&1 &
pipe_job=$!
signoff run signoff/ipr_top.toml --only lock,design,bench,mutants,coverage,faults --out $OUT/signoff_top >$OUT/signoff_top.log 2>&1 &
top_job=$!

# flow of the partition to global placement, with its own checks
step flow_ipr_pipe make THREADS=$THREADS ipr_pipe-global_place
step flow_ipr_pipe_abstract make THREADS=$THREADS PIPE_ABSTRACT_SOURCE=5_place ipr_pipe-abstract
step flow_ipr_top_synth make THREADS=$THREADS PIPE_ABSTRACT_SOURCE=5_place ipr_top-synth
step floorplan_check make check-floorplan-ipr_pipe
step floorplan_check_bad make test-check-floorplan

# partition TU bus margin behind a three-register round trip, and its short-margin self-test
step pipe_margin make pipe-margin-sim
step pipe_margin_selftest make pipe-margin-sim-selftest

# early sign-off on each level
step early_ipr_pipe signoff run signoff/ipr_pipe.toml --early build/ipr_pipe/4_gplace.odb
step early_ipr_top signoff run signoff/ipr_top.toml --early build/ipr_top/synth.v

wait_step() {
  local name=$1
  local job=$2
  echo "=== $name"
  if wait $job; then
    passed=$((passed + 1))
    tail -12 $OUT/$name.log
    echo "--- $name: pass, done at $SECONDS s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -40 $OUT/$name.log
    echo "--- $name: FAIL, done at $SECONDS s"
  fi
}
wait_step signoff_pipe $pipe_job
wait_step signoff_top $top_job

[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
