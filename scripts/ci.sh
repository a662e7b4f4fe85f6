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

# Tile flow through global placement with the flow's own checks and the
# sign-off command's early checks of the placed tile
step tile_ci make tile-ci

# Floorplan and scan targets of the placed tile
step floorplan_tile scripts/own_check.sh floorplan_mxu_tile make -s tile-check-floorplan

# The top is not placed in CI: its early checks run on the synthesized netlist
step cluster_synth make cluster-synth
step early_cluster signoff run signoff/mxu_cluster.toml --early "$(make -s cluster-synth-netlist)" --out "$out/signoff/mxu_cluster.early"

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
