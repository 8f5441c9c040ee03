#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
mkdir -p build/ci
rm -f build/ci/*.log build/ci/*.time
passed=0
failed=0
failures=()
summary=()
declare -A job

log_of() {
    echo "build/ci/${1// /_}.log"
}

# Each step runs in the background with its output in a log of its own, which
# is printed whole when the step is collected.
start() {
    local name="$1"
    shift
    local log
    log=$(log_of "$name")
    echo "=== $name: started at $SECONDS s"
    (
        began=$SECONDS
        "$@" > "$log" 2>&1
        status=$?
        echo $((SECONDS - began)) > "$log.time"
        exit $status
    ) &
    job[$name]=$!
}

finish() {
    local name="$1"
    local log
    log=$(log_of "$name")
    wait "${job[$name]}"
    local status=$?
    local took
    took=$(cat "$log.time" 2>/dev/null || echo "?")
    echo "=== $name"
    cat "$log"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== $name: pass ($took s)"
        summary+=("pass  $(printf '%5s' "$took") s  $name")
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($took s)"
        summary+=("FAIL  $(printf '%5s' "$took") s  $name")
    fi
    return "$status"
}

# a step whose input was not built fails without running
missing() {
    local name="$1"
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL (not run, since $2 failed)"
    summary+=("FAIL      - s  $name (not run)")
}

# signoff's verdict is its last line; OPEN and PARTIAL exit 0, FAIL and ERROR do not
signoff_step() {
    local log="build/ci/signoff_$1.log"
    shift
    signoff run signoff/argus_pdc.toml "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# The function checks. signoff/pending's 'tool:' row for the mutants check
# covers a run that fails to start with 'Text file busy'; scripts/mutants_open.py
# fails the step if that check is open for any other reason, and is seen to
# fail on a broken copy of the report. The bench's own fault injection
# (make bench-faults) stands in for the mutants check when that row is used.
function_checks() {
    signoff_step function --only lock,design,bench,mutants,coverage || return 1
    python3 scripts/mutants_open.py build/signoff/argus_pdc/report.json || return 1
    if python3 scripts/mutants_open.py build/signoff/argus_pdc/report.json --broken; then
        echo "mutants_open: passed a broken copy of the report"
        return 1
    fi
    echo "mutants_open: failed on a broken copy of the report as it must"
}

# The function checks and the four-state checks share nothing with the
# layout, so they run beside it. Global placement is driven by wirelength
# alone here, which takes 1.5 minutes in place of 22; the layout flow's is
# timing-driven.
start "function checks" function_checks
start "bench fault injection" make bench-faults THREADS=2
start "four-state check after reset" make xcheck
start "four-state check on broken resets" make xcheck-faults
start "flow through placement" env PLACEMENT=wirelength make place THREADS="$threads"

if finish "flow through placement"; then
    start "early sign-off on the placed database" signoff_step early --early build/place/argus_pdc.odb
    start "scan chains" make chains THREADS="$threads"
    if finish "scan chains"; then
        start "floorplan and scan targets" make check-floorplan
        start "floorplan check on broken copies" make check-floorplan-faults
        finish "floorplan and scan targets"
        finish "floorplan check on broken copies"
    else
        missing "floorplan and scan targets" "scan chains"
        missing "floorplan check on broken copies" "scan chains"
    fi
    finish "early sign-off on the placed database"
else
    for name in "early sign-off on the placed database" "scan chains" \
        "floorplan and scan targets" "floorplan check on broken copies"; do
        missing "$name" "flow through placement"
    done
fi
finish "four-state check after reset"
finish "four-state check on broken resets"
finish "function checks"
finish "bench fault injection"

echo "=== summary, $SECONDS s in all"
printf '%s\n' "${summary[@]}"
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
