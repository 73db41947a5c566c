#!/usr/bin/env bash
# ==========================================================================
# signoff.sh
# Whole build to GDS, sign-off run and own checks
# ==========================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/signoff-own
rm -rf "$out"
mkdir -p "$out"

# Run one check in the background, logging it and its exit status
names=()
check() {
    local name=$1
    shift
    names+=("$name")
    (
        start=$SECONDS
        "$@" > "$out/$name.log" 2>&1
        echo "$? $((SECONDS - start))" > "$out/$name.status"
    ) &
}

# Stages to GDS and hand-off views
start=$SECONDS
if ! make --no-print-directory final views > "$out/flow.log" 2>&1; then
    echo "FAIL  flow ($((SECONDS - start)) s): the build stopped, see $out/flow.log"
    tail -n 20 "$out/flow.log"
    exit 1
fi
echo "PASS  flow to GDS and views ($((SECONDS - start)) s)"

# Sign-off, every check, both modes and every corner, beside the own checks
# on the final database and netlist, which use a few threads each
check signoff signoff run signoff/passaic_sctx.toml -j 8 --record
check scan-shift make --no-print-directory scan-shift
check scan-shift-bad make --no-print-directory scan-shift-bad
check four-state python3 scripts/four_state.py --out "$out/four_state"
check stop-restart python3 scripts/stop_restart.py --out "$out/stop_restart"
check idle-power python3 scripts/idle_power.py --odb build/flow/final.odb \
    --spef build/flow/handoff/passaic_sctx.spef --out "$out/idle_power"
check clock-report make --no-print-directory clock-report CLOCK_ODB=build/flow/final.odb \
    CLOCK_SPEF=build/flow/handoff/passaic_sctx.spef
check floorplan make --no-print-directory check-floorplan PLACED_ODB=build/flow/final.odb
wait

# Hand-off files from the stop/restart and idle power results, and the
# manifest of the views. RUN_NAME names the run in the run table.
run=${RUN_NAME:-unnamed}
if python3 scripts/manifest.py --flow build/flow --run "$run" results \
        --stop-restart "$out/stop-restart.log" --idle-power "$out/idle-power.log" \
        --power-work "$out/idle_power" > "$out/handoff.log" 2>&1 &&
    python3 scripts/manifest.py --flow build/flow --run "$run" views >> "$out/handoff.log" 2>&1; then
    echo "PASS  hand-off results and manifest of run $run"
    handoff=0
else
    echo "FAIL  hand-off results and manifest, see $out/handoff.log"
    handoff=1
fi

# Tally
passed=0
failed=0
for name in "${names[@]}"; do
    code=1
    seconds=0
    if [ -f "$out/$name.status" ]; then
        read -r code seconds < "$out/$name.status"
    fi
    if [ "$code" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name ($seconds s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($seconds s), see $out/$name.log"
    fi
done
grep -E '^SIGNOFF ' "$out/signoff.log" | tail -n 1
failed=$((failed + handoff))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
