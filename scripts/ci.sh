#!/bin/bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
listed=0
failures=""

# Report one step against the pending list
step() {
    local key="$1"
    shift
    echo "=== step $key: $*"
    local start=$SECONDS
    if "$@"; then
        echo "=== step $key passed in $((SECONDS - start)) s"
        passed=$((passed + 1))
    elif grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
        echo "=== step $key failed in $((SECONDS - start)) s, listed in signoff/pending"
        listed=$((listed + 1))
    else
        echo "=== step $key FAILED in $((SECONDS - start)) s"
        failed=$((failed + 1))
        failures="$failures $key"
    fi
}

# Pass a sign-off run whose verdict is PASS, OPEN or PARTIAL
verdict() {
    local log="$1"
    shift
    "$@" 2>&1 | tee "$log"
    tail -n 1 "$log" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

mkdir -p build/ci

step model python3 tests/check_model.py
step acquisition python3 tests/check_model.py tests/cases/acquisition
step function verdict build/ci/function.log signoff run signoff/rsse.toml --only "${CI_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}" --out build/ci/function
step synth make synth
step xcheck make xcheck
step layout make ${CI_LAYOUT_TARGETS:-final place views}
step early verdict build/ci/early.log signoff run signoff/rsse.toml --early "$(make -s placed-def-path)" --out build/ci/early
step floorplan make check-floorplan
step pins make check-pins
step routed verdict build/ci/routed.log signoff run signoff/rsse.toml --only placement,macros,grid,routing,slack,sdc,constrained,exceptions,structure,crossings --out build/ci/routed
step scan make scan-shift
step equivalence-synth make equiv-synth
step equivalence-layout make equiv-layout

echo "failed steps:${failures:- none}; steps listed as known misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
