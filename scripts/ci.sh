#!/bin/bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

ci_start=$(date +%s)
mkdir -p build/ci
rm -f build/ci/*.log build/ci/*.status

# Seconds since the start of the run
elapsed() {
    echo $(($(date +%s) - ci_start))
}

# Print lines as one block
# Steps end in parallel, so each block holds a lock while it prints.
print_block() {
    {
        flock 9
        cat
    } 9>> build/ci/print.lock
}

# Run a step's command, or a short stand-in when CI_DRY_RUN gives its seconds
# The stand-in fails for the keys in CI_DRY_FAIL.
run_command() {
    if [ -z "${CI_DRY_RUN:-}" ]; then
        "$@"
        return
    fi
    sleep "$CI_DRY_RUN"
    echo "dry run: $*"
    case " ${CI_DRY_FAIL:-} " in
        *" $step_key "*) [ "$1" = signoff ] && echo "SIGNOFF FAIL (dry run)"; return 1 ;;
    esac
    [ "$1" = signoff ] && echo "SIGNOFF PARTIAL (dry run)"
    return 0
}

# Pass a sign-off run whose verdict is PASS, OPEN or PARTIAL
verdict() {
    run_command "$@" 2>&1
    tail -n 1 "$step_log" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

# Pass the floorplan check when utilization alone failed
# Utilization is judged as a step of its own from the check's log, so every
# other item of the check must pass here.
floorplan_verdict() {
    "$@" 2>&1 && return 0
    grep -qx "check_floorplan: utilization failed, every other item passed" "$step_log"
}

# Pass utilization on its line in the floorplan check's log
utilization_item() {
    grep -E "^(PASS|FAIL) utilization: " "$1"
    grep -q "^PASS utilization: " "$1"
}

# Run one step into its log and report it against the pending list
# A step runs only when every step that it needs has passed, and fails
# otherwise. Its result goes to build/ci/KEY.status for the summary.
step() {
    local step_key=$1 needs=$2
    shift 2
    local step_log=build/ci/$step_key.log start result dependency missing=""
    start=$(date +%s)
    echo "--- $(elapsed) s: $step_key started" | print_block
    for dependency in $needs; do
        if [ "$(cut -d ' ' -f 1 "build/ci/$dependency.status" 2>/dev/null)" != passed ]; then
            missing="$missing $dependency"
        fi
    done
    if [ -n "$missing" ]; then
        echo "not run: it needs$missing, which did not pass" > "$step_log"
        result=failed
    elif [ "$1" = verdict ]; then
        "$@" > "$step_log" 2>&1 && result=passed || result=failed
    else
        run_command "$@" > "$step_log" 2>&1 && result=passed || result=failed
    fi
    if [ "$result" = failed ] && grep -q "^$step_key[[:space:]]" signoff/pending 2>/dev/null; then
        result=listed
    fi
    local seconds=$(($(date +%s) - start)) note=${missing:+not run, needs$missing}
    echo "$result $seconds $note" > "build/ci/$step_key.status"
    {
        echo "=== step $step_key: $*"
        cat "$step_log"
        case $result in
            passed) echo "=== step $step_key passed in $seconds s" ;;
            listed) echo "=== step $step_key failed in $seconds s${note:+, $note}, listed in signoff/pending" ;;
            *) echo "=== step $step_key FAILED in $seconds s${note:+, $note}" ;;
        esac
    } | print_block
}

# Function checks beside synthesis and the layout
# The layout takes about 10 GB at its eight threads and each of these checks
# a few GB, so they fit side by side.
step function "" verdict signoff run signoff/rsse.toml \
    --only "${CI_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}" --out build/ci/function &
(
    step model "" python3 tests/check_model.py
    step acquisition "" python3 tests/check_model.py tests/cases/acquisition
    step xcheck "" make xcheck
    step xcheck-reset "" make xcheck-reset
    step compare "" make compare-revisions

    # Run the bench with the index and input-buffer checks
    # They bind into the design, which the sign-off's bench refuses, so they
    # run only in the project's own bench runs. This lane shares the bench's
    # file list with xcheck, so the two never run at once.
    step bench-checks "" make bench-vl
) &

# Synthesis, its equivalence and the layout
step synth "" make synth
step equivalence-synth "synth" make equiv-synth &
step layout "synth" make ${CI_LAYOUT_TARGETS:-final place views}

# Checks on the routed design, three at a time
# The flow's own final checks judge the routing and the timing: the detailed
# router's violations, nets without wiring, and the final report's setup and
# hold in both modes at every corner, which agree with sign-off's within
# 0.003 ns (Run records, Final timing against sign-off). Sign-off's routing
# and timing checks take about an hour here and are left to make signoff;
# its quicker checks on the routed design stay. The floorplan and pin checks
# share a lane with the final checks because all three remake the layout's
# stage digests, and two makes writing one digest at once could start a stage
# again.
step routed "layout" verdict signoff run signoff/rsse.toml \
    --only placement,macros,grid,structure,crossings --out build/ci/routed &
(
    step final-report "layout" make final-checks
    step early "layout" verdict signoff run signoff/rsse.toml --early "$(make -s placed-def-path)" --out build/ci/early
    step floorplan "layout" floorplan_verdict make check-floorplan
    step utilization "layout" utilization_item build/ci/floorplan.log
    step pins "layout" make check-pins
    step scan "layout" make scan-shift
) &
step equivalence-layout "layout" make equiv-layout &
wait

# Summary in step order
passed=0
failed=0
listed=0
failures=""
echo "=== summary"
for key in model acquisition function xcheck xcheck-reset compare bench-checks synth equivalence-synth layout \
    routed final-report early floorplan utilization pins scan equivalence-layout; do
    note=""
    read -r result seconds note 2> /dev/null < "build/ci/$key.status" || result="no-result" seconds=0
    printf '%-20s %-9s %5s s%s\n' "$key" "$result" "$seconds" "${note:+, $note}"
    case $result in
        passed) passed=$((passed + 1)) ;;
        listed) listed=$((listed + 1)) ;;
        *) failed=$((failed + 1)); failures="$failures $key" ;;
    esac
done
echo "CI took $(elapsed) s"
echo "failed steps:${failures:- none}; steps listed as known misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
