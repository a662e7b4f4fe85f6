#!/usr/bin/env bash
# Steps of the continuous-integration run. Each step must pass; the summary line
# counts them, and the exit status is non-zero if any failed.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/ci
# function checks, coverage included since RTL freeze
CI_FUNCTION=${CI_FUNCTION:-lock,design,bench,mutants,coverage}
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: step $name: $*"
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED in $((SECONDS - start)) s; last lines of $out/$name.log:"
    fi
    tail -n 15 "$out/$name.log" | sed 's/^/    /'
}

# Reference model
step model python3 -m pytest -q model

# Function: lock, design, bench, mutants and coverage at both levels
step function_tile signoff run signoff/mxu_tile.toml --only "$CI_FUNCTION" --out "$out/signoff/mxu_tile"
step function_cluster signoff run signoff/mxu_cluster.toml --only "$CI_FUNCTION" --out "$out/signoff/mxu_cluster"

# RTL bench from random and all-ones register starts
step random_start scripts/sim/random_start.sh "$out/random_start"

# RTL bench at the size parameter P = 16
step p16_bench scripts/sim/p16_bench.sh "$out/p16_bench"

# Tile flow through global placement with the flow's own checks and the
# sign-off command's early checks of the placed tile
step tile_ci make tile-ci

# Floorplan and scan targets of the placed tile
step floorplan_tile scripts/own_check.sh floorplan_mxu_tile make -s tile-check-floorplan

# The top is not placed in CI: its early checks run on the synthesized netlist
step cluster_synth make cluster-synth
step early_cluster signoff run signoff/mxu_cluster.toml --early "$(make -s cluster-synth-netlist)" --out "$out/signoff/mxu_cluster.early"

# Floorplan and grid of the top on an abstract of the placed tile, and the
# floorplan targets on it (the scan chains come only with placement)
step cluster_floorplan make cluster-ci-floorplan
step floorplan_cluster scripts/own_check.sh floorplan_mxu_cluster make -s cluster-ci-check-floorplan

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
