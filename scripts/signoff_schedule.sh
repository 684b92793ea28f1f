#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

: "${SCHEDULE_MAKE:?the make command}"
: "${SIGNOFF_THREADS:?the sign-off's thread count}"
: "${SCHEDULE_DIR:?the schedule's folder}"
record=${SIGNOFF_RECORD-}

rm -rf "$SCHEDULE_DIR" && mkdir -p "$SCHEDULE_DIR"
printf 'step\tstart_s\tend_s\tseconds\tresult\n' > "$SCHEDULE_DIR/steps.tsv"
begin=$(date +%s)

# $1 name, then the command
step() {
    local name=$1
    shift
    local start end status
    start=$(date +%s)
    echo "== $name: started at $((start - begin)) s, log in $SCHEDULE_DIR/$name.log"
    "$@" > "$SCHEDULE_DIR/$name.log" 2>&1
    status=$?
    end=$(date +%s)
    if [ $status -eq 0 ]; then
        echo pass > "$SCHEDULE_DIR/$name.status"
    else
        echo fail > "$SCHEDULE_DIR/$name.status"
        tail -n 15 "$SCHEDULE_DIR/$name.log" | sed "s/^/   $name | /"
    fi
    printf '%s\t%d\t%d\t%d\t%s\n' "$name" $((start - begin)) $((end - begin)) $((end - start)) "$(cat "$SCHEDULE_DIR/$name.status")" \
        >> "$SCHEDULE_DIR/steps.tsv"
    echo "== $name: $(cat "$SCHEDULE_DIR/$name.status") in $((end - start)) s"
}

# a step that reads another's results waits until that one has ended, whatever its result
wait_for() {
    local name
    for name in "$@"; do
        while [ ! -f "$SCHEDULE_DIR/$name.status" ]; do
            sleep 20
        done
    done
}

signoff_run() {
    signoff run "signoff/$1.toml" -j "$SIGNOFF_THREADS" $record --out "build/signoff/$1"
}

# one whole sign-off at a time: the lane's first, then release 1.2's, whose faults are the likeliest,
# then release 1.1's top, so that its own checks and the leakage comparison run beside the last one
signoff_stream() {
    step lane_signoff signoff_run rast_lane
    wait_for eco2_lane_layout
    step eco2_lane_signoff signoff_run rast_lane_eco2
    wait_for eco2_top_layout
    step eco2_top_signoff signoff_run rast_top_eco2
    step eco1_signoff signoff_run rast_top_eco1
    step top_signoff signoff_run rast_top
}

# the layouts that the sign-offs wait for, then each release's views and their checks, then the own
# checks as the sign-offs that they read end; none of these holds more than a few threads
build_stream() {
    step top_layout $SCHEDULE_MAKE gds-top views-top
    step eco1_layout $SCHEDULE_MAKE eco1-gds eco1-views
    step eco2_lane_layout $SCHEDULE_MAKE eco2-lane-gds eco2-lane-views
    step eco2_top_layout $SCHEDULE_MAKE eco2-top-gds eco2-top-views
    step eco2_handoff $SCHEDULE_MAKE eco2-handoff eco2-handoff-checks
    step handoff $SCHEDULE_MAKE handoff handoff-checks
    step eco1_handoff $SCHEDULE_MAKE eco1-handoff eco1-handoff-checks
    wait_for eco2_lane_signoff eco2_top_signoff
    step eco2_own_checks $SCHEDULE_MAKE eco2-own-checks
    wait_for eco1_signoff
    step eco1_own_checks $SCHEDULE_MAKE eco1-own-checks
    step eco2_leakage $SCHEDULE_MAKE eco2-leakage
    wait_for lane_signoff top_signoff
    # the last step, with the machine to itself: three flat timer sessions at once (30 GB)
    step own_checks $SCHEDULE_MAKE signoff-own OWN_FLAT_JOBS=3
}

step lane_layout $SCHEDULE_MAKE gds-lane views-lane
signoff_stream &
signoff_pid=$!
build_stream &
build_pid=$!
wait $signoff_pid $build_pid

failed=$(awk -F'\t' 'NR > 1 && $5 != "pass" { printf " %s", $1 }' "$SCHEDULE_DIR/steps.tsv")
echo "make signoff: $(( $(date +%s) - begin )) s, schedule in $SCHEDULE_DIR/steps.tsv"
if [ -n "$failed" ]; then
    echo "make signoff failed:$failed"
    exit 1
fi
echo "make signoff: pass"
