#!/bin/bash
# Sign-off of both revisions from a clean build

set -u
cd "$(dirname "$0")/.."

run_start=$(date +%s)
run_dir=$PWD/build/signoff-run
revision_b=build/revb/src

# Keep the calling make's flags and variables away from the steps
# Every step must run at the Makefile's own settings, the layout's thread
# count among them, or a run no longer repeats exactly.
unset MAKEFLAGS MFLAGS

# Start from an empty build folder
# Each layout stage reruns only when its inputs change, so a full build/
# would repeat nothing and the run would not rebuild from the checkout.
if [ -n "$(ls -A build 2> /dev/null)" ]; then
    if [ -z "${SIGNOFF_DRY_RUN:-}" ]; then
        echo "signoff: build/ is not empty; empty it or point it at a new folder"
        exit 1
    fi
    echo "signoff: dry run on a build/ that is not empty"
fi
mkdir -p "$run_dir"
rm -f "$run_dir"/*.log "$run_dir"/*.status "$run_dir"/summary.txt
echo "signoff: commit $(git rev-parse --short HEAD 2> /dev/null || echo unknown), logs in $run_dir"

# Seconds since the start of the run
elapsed() {
    echo $(($(date +%s) - run_start))
}

# Run a step's command in its tree
# A dry run (SIGNOFF_DRY_RUN set to a number of seconds) sleeps and prints
# the command instead, and fails the steps (LABEL/NAME) in SIGNOFF_DRY_FAIL.
run_command() {
    local tree=$1
    shift
    if [ -z "${SIGNOFF_DRY_RUN:-}" ]; then
        (cd "$tree" && "$@")
        return
    fi
    sleep "$SIGNOFF_DRY_RUN"
    echo "dry run in $tree: $*"
    case " ${SIGNOFF_DRY_FAIL:-} " in
        *" $step_id "*) [ "$1" = signoff ] && echo "SIGNOFF FAIL (dry run)"; return 1 ;;
    esac
    [ "$1" = signoff ] && echo "SIGNOFF PASS (dry run)"
    return 0
}

# Pass a whole sign-off only on SIGNOFF PASS
# OPEN still has failed checks, even where they are listed.
whole_signoff() {
    run_command "$@" 2>&1 || return 1
    tail -n 1 "$step_log" | grep -q "^SIGNOFF PASS"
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

# Run one step into its log and judge it against its tree's pending list
# A step runs only when every step that it needs has passed, and fails
# otherwise. LABEL names the revision, KEY the row of signoff/pending that
# may list a failure, and NEEDS the steps (LABEL/NAME) that must pass first.
step() {
    local label=$1 name=$2 key=$3 tree=$4 needs=$5
    shift 5
    local step_id=$label/$name
    local step_log=$run_dir/$label.$name.log start result note="" dependency missing="" command="$*"
    start=$(date +%s)
    echo "[$(elapsed) s] $label $name started: ${command#whole_signoff }"
    for dependency in $needs; do
        if [ "$(cut -d ' ' -f 1 "$run_dir/${dependency/\//.}.status" 2> /dev/null)" != PASS ]; then
            missing="$missing $dependency"
        fi
    done
    if [ -n "$missing" ]; then
        note="not run, needs$missing"
        echo "$note, which did not pass" > "$step_log"
        result=FAIL
    elif [ "$1" = whole_signoff ]; then
        shift
        whole_signoff "$tree" "$@" > "$step_log" 2>&1 && result=PASS || result=FAIL
    else
        run_command "$tree" "$@" > "$step_log" 2>&1 && result=PASS || result=FAIL
    fi
    local pending=$tree/signoff/pending
    pending=${pending#./}
    if [ "$result" = FAIL ] && grep -q "^$key[[:space:]]" "$pending" 2> /dev/null; then
        note="${note:+$note, }listed in $pending as $key"
    fi
    local seconds=$(($(date +%s) - start)) report
    echo "$result $seconds $note" > "$run_dir/$label.$name.status"
    report="[$(elapsed) s] $label $name $result in $seconds s${note:+ ($note)}"
    if [ "$result" = FAIL ]; then
        report="$report"$'\n'"$(tail -n 5 "$step_log" | sed "s|^|    $label $name: |")"
    fi
    echo "$report"
}

# Build both revisions side by side
# Each layout runs at its default 8 threads in about 10 GB.
(
    step rsse-a synth synth . "" make synth
    step rsse-a layout layout . "rsse-a/synth" make gds views
) &
(
    step rsse-b revb-source revb-source . "" make revb-source
    step rsse-b synth synth "$revision_b" "rsse-b/revb-source" make synth
    step rsse-b layout layout "$revision_b" "rsse-b/synth" make gds views
) &
wait

# Own checks, one at a time, before the whole runs
# They run in series because the floorplan and pin checks remake the layout's
# stage digests, which two makes in one tree must never write at once. They
# no longer run beside the whole runs: with the register clock gates, sign-off's
# rtl check holds about 27 GB in its main process, and revision B's whole run
# alone then took up to 44.5 GB of the machine's 47 GB.
(
    step rsse-a xcheck xcheck . "" make xcheck
    step rsse-a xcheck-reset xcheck-reset . "" make xcheck-reset
    step rsse-a equiv-synth equivalence-synth . "rsse-a/synth" make equiv-synth
    step rsse-a check-floorplan floorplan . "rsse-a/layout" floorplan_verdict make check-floorplan
    step rsse-a utilization utilization . "rsse-a/layout" utilization_item "$run_dir/rsse-a.check-floorplan.log"
    step rsse-a check-pins pins . "rsse-a/layout" make check-pins
    step rsse-a scan-shift scan . "rsse-a/layout" make scan-shift
    step rsse-a equiv-layout equivalence-layout . "rsse-a/layout" make equiv-layout

    step rsse-b xcheck xcheck "$revision_b" "rsse-b/revb-source" make xcheck
    step rsse-b xcheck-reset xcheck-reset "$revision_b" "rsse-b/revb-source" make xcheck-reset
    step rsse-b equiv-synth equivalence-synth "$revision_b" "rsse-b/synth" make equiv-synth
    step rsse-b check-floorplan floorplan "$revision_b" "rsse-b/layout" floorplan_verdict make check-floorplan REVISION=B
    step rsse-b utilization utilization "$revision_b" "rsse-b/layout" utilization_item "$run_dir/rsse-b.check-floorplan.log"
    step rsse-b check-pins pins "$revision_b" "rsse-b/layout" make check-pins
    step rsse-b scan-shift scan "$revision_b" "rsse-b/layout" make scan-shift
    step rsse-b equiv-layout equivalence-layout "$revision_b" "rsse-b/layout" make equiv-layout

    step rsse compare-revisions compare . "rsse-a/layout rsse-b/layout" make compare-revisions
    step rsse compare-revisions-netlist compare-netlist . "rsse-a/layout rsse-b/layout" \
        make compare-revisions-netlist
)

# Whole sign-off of each revision, one after the other
# A whole run took up to 44.5 GB at four jobs (revision B, run B14), so it
# runs with nothing else beside it. Revision B's run compares its layout with
# revision A's final DEF.
(
    step rsse-a signoff signoff . "rsse-a/layout" \
        whole_signoff signoff run signoff/rsse.toml -j 4 --record
    step rsse-b signoff signoff "$revision_b" "rsse-a/layout rsse-b/layout" \
        whole_signoff signoff run signoff/rsse.toml -j 4 --record
)

# Summary, one line a revision and check
# A step without a readable status or log counts as a failure.
failed=0
listed=0
for step_id in rsse-a/synth rsse-a/layout rsse-b/revb-source rsse-b/synth rsse-b/layout \
    rsse-a/xcheck rsse-a/xcheck-reset rsse-a/equiv-synth rsse-a/check-floorplan rsse-a/utilization rsse-a/check-pins \
    rsse-a/scan-shift rsse-a/equiv-layout rsse-b/xcheck rsse-b/xcheck-reset rsse-b/equiv-synth rsse-b/check-floorplan \
    rsse-b/utilization rsse-b/check-pins rsse-b/scan-shift rsse-b/equiv-layout rsse/compare-revisions \
    rsse/compare-revisions-netlist \
    rsse-a/signoff rsse-b/signoff; do
    status_file=$run_dir/${step_id/\//.}.status
    result="" seconds=0 note=""
    if [ -r "$status_file" ] && [ -r "${status_file%.status}.log" ]; then
        read -r result seconds note < "$status_file"
    fi
    case $result in
        PASS) ;;
        FAIL) [[ $note == *"listed in "* ]] && listed=$((listed + 1)) || failed=$((failed + 1)) ;;
        *) result=FAIL note="no readable status or log"; failed=$((failed + 1)) ;;
    esac
    echo "${step_id/\// } $result $seconds s${note:+ ($note)}"
done > "$run_dir/summary.txt"
{
    [ -n "${SIGNOFF_DRY_RUN:-}" ] && echo "dry run: every step above was a stand-in"
    echo "total wall time $(elapsed) s"
    echo "steps failed and listed in signoff/pending: $listed"
    echo "steps failed and not listed: $failed"
    if [ $((failed + listed)) -eq 0 ]; then
        echo "both revisions signed off: every step passed"
    else
        echo "both revisions not signed off"
    fi
} >> "$run_dir/summary.txt"
echo "=== summary (also in $run_dir/summary.txt)"
cat "$run_dir/summary.txt"
[ "$failed" -eq 0 ]
