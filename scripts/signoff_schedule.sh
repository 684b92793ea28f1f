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

# one whole sign-off at a time, each as soon as its layout and views exist
signoff_stream() {
    wait_for lane_layout
    step lane_signoff signoff_run rast_lane_eco3
    wait_for top_layout
    step top_signoff signoff_run rast_top_eco3
}

# the layouts that the sign-offs wait for, then the views and their checks, then the own checks as
# the sign-offs that they read end; none of these holds more than a few threads
build_stream() {
    step lane_layout $SCHEDULE_MAKE eco3-lane-gds eco3-lane-views
    step top_layout $SCHEDULE_MAKE eco3-top-gds eco3-top-views
    step handoff $SCHEDULE_MAKE eco3-handoff eco3-handoff-checks
    step power_up $SCHEDULE_MAKE eco3-power-up
    wait_for lane_signoff top_signoff
    # the last step, with the machine to itself: three flat timer sessions at once (30 GB)
    step own_checks $SCHEDULE_MAKE eco3-own-checks OWN_FLAT_JOBS=3
}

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
