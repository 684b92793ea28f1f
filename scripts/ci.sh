#!/bin/bash
# the landing steps in order; every step runs, and the run fails if any step failed
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "   FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
    fi
}

step model python3 -m pytest -q model/tests
step lane_function signoff run signoff/rast_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_lane_function
step top_function signoff run signoff/rast_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function
step eco1_function bash -c 'make eco1-sources && signoff run signoff/rast_top_eco1.toml --only lock,design,bench --out build/signoff/ci_eco1_function'
# ECO 2 changes no RTL or bench: its configurations name the lane's and ECO 1's designs, whose
# benches run above, so only their lock and design checks run here
step eco2_lane_design signoff run signoff/rast_lane_eco2.toml --only lock,design --out build/signoff/ci_eco2_lane_design
step eco2_top_design bash -c 'make eco1-sources && signoff run signoff/rast_top_eco2.toml --only lock,design --out build/signoff/ci_eco2_top_design'
step lane_flow make check-lane
step lane_equivalence make equiv-lane
step lane_early signoff run signoff/rast_lane.toml --early build/rast_lane/7_place.def --out build/signoff/ci_lane_early
step top_flow make check-top
step top_early signoff run signoff/rast_top.toml --early build/rast_top/placed.def --out build/signoff/ci_top_early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
