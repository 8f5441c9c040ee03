#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "=== $name"
    local started=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - started)) s)"
    fi
}

# signoff's verdict is its last line; OPEN and PARTIAL exit 0, FAIL and ERROR do not
signoff_step() {
    local log="build/ci/$1.log"
    shift
    mkdir -p build/ci
    signoff run signoff/argus_pdc.toml "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

step "function checks" signoff_step function --only lock,design,bench,mutants,coverage
step "flow through placement" make place THREADS="$threads"
step "early sign-off on the placed database" signoff_step early --early build/place/argus_pdc.odb
step "scan chains" make chains THREADS="$threads"
step "floorplan and scan targets" make check-floorplan
step "floorplan check on broken copies" make check-floorplan-faults
step "four-state check after reset" make xcheck
step "four-state check on broken resets" make xcheck-faults

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
