#!/usr/bin/env bash
# The landing checks, in order. Each step's log goes to build/ci/; a summary line closes the run.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" >"build/ci/$name.log" 2>&1; then
        echo "   pass"
        passed=$((passed + 1))
    else
        echo "   FAIL (tail of build/ci/$name.log)"
        tail -n 40 "build/ci/$name.log"
        failed=$((failed + 1))
    fi
}

signoff_step() {
    local name=$1
    shift
    step "$name" signoff run signoff/isonoe_rpf.toml "$@"
    grep -E '^SIGNOFF' "build/ci/$name.log" | tail -n 1
}

signoff_step function --only lock,design,bench,coverage,mutants
step place make place
signoff_step early --early build/flow/place.odb
step floorplan make check-floorplan

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
