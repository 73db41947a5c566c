#!/usr/bin/env bash
# ==========================================================================
# ci.sh
# Continuous integration steps and their tally
# ==========================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

# Run one step, log it, and count it
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -n 15 "build/ci/$name.log"
    fi
}

# A step that must fail, to show a check catching a bad input
step_fails() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        failed=$((failed + 1))
        echo "FAIL  $name ($((SECONDS - start)) s): the bad input was not caught"
    else
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s): the bad input was caught"
    fi
}

# Sign-off: lock, sources, bench, coverage, mutants
step signoff-function signoff run signoff/passaic_sctx.toml -j 8 \
    --only lock,design,bench,coverage,mutants --out build/ci/signoff-function

# Model and own simulations
step model-selftest python3 model/test_model.py
step stop-restart python3 scripts/stop_restart.py --out build/ci/stop_restart
step_fails stop-restart-bad python3 scripts/stop_restart.py --cases tests/stop_restart/bad \
    --min-stops 0 --out build/ci/stop_restart_bad
step four-state python3 scripts/four_state.py --out build/ci/four_state
step_fails four-state-bad python3 scripts/four_state.py --out build/ci/four_state_bad \
    --patch tests/four_state/axi_handshake_no_reset.patch
step reset-crossings python3 scripts/reset_crossings.py --out build/ci/reset_crossings
step reset-crossings-bad make reset-crossings-bad

# Flow through global placement, its checks and the early sign-off
step flow make ci-flow
step floorplan-check-bad make check-floorplan-bad
step signoff-early signoff run signoff/passaic_sctx.toml -j 8 --early build/flow/place.odb \
    --out build/ci/signoff-early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
