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
# the released design is release 1.3, whose RTL and benches are patches on a copy of rtl/ and tb/
step sources make eco3-sources
step lane_function signoff run signoff/rast_lane_eco3.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_lane_function
step top_function signoff run signoff/rast_top_eco3.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function
step lane_flow make check-lane
step lane_equivalence make equiv-lane
step lane_early signoff run signoff/rast_lane.toml --early build/rast_lane/7_place.def --out build/signoff/ci_lane_early
step top_flow make check-top
step top_early signoff run signoff/rast_top.toml --early build/rast_top/placed.def --out build/signoff/ci_top_early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
