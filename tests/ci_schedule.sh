#!/usr/bin/env bash
# Runs the CI targets side by side and prints their logs in a fixed order
# once every one has ended. Each target's output goes to build/ci/TARGET.log.
set -u
cd "$(dirname "$0")/.."
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# The processor time of a target counts every process under its make, so
# it shows what the target costs apart from what runs beside it.
run_target() {
    local target=$1 begin status TIMEFORMAT="%U %S"
    begin=$(date +%s)
    { time make --no-print-directory "$target" > "$LOGS/$target.log" 2>&1; } 2> "$LOGS/$target.time"
    status=$?
    echo "$status $(( $(date +%s) - begin )) $(( begin - started ))" > "$LOGS/$target.status"
}

show_target() {
    local target=$1 status seconds offset user system
    read -r status seconds offset < "$LOGS/$target.status" || { status=1; seconds=0; offset=0; }
    read -r user system < "$LOGS/$target.time" || { user=0; system=0; }
    echo "===== $target"
    cat "$LOGS/$target.log"
    echo "ci: $target took $seconds s from $offset s, processor $(awk -v user="$user" -v kernel="$system" 'BEGIN { printf "%.0f", user + kernel }') s, status $status"
    [ "$status" -eq 0 ] || failed="$failed $target"
}

started=$(date +%s)

# The unit tests, the reduced blocks and the planted faults need nothing
# built first. The faults' checks on the reduced start wait until make
# reduced has built it, or has ended and written its status file.
run_target test &
run_target reduced &
FAULT_JOBS=${FAULT_JOBS:-8} FAULT_REDUCED_DONE=$PWD/$LOGS/reduced.status run_target faults &

# The tiny block's Tcl tests, its integration tests and the judging tools
# start from the tiny block's placement. The Tcl tests route the block in
# build/tiny, and the integration tests route a stitched copy of their own.
run_target tiny-place
for target in tiny-tcl tiny-integration tools; do
    if read -r status _ < "$LOGS/tiny-place.status" && [ "$status" -eq 0 ]; then
        run_target "$target" &
    else
        echo "not run, since tiny-place failed" > "$LOGS/$target.log"
        echo "1 0 $(( $(date +%s) - started ))" > "$LOGS/$target.status"
    fi
done
wait

failed=""
for target in test tiny-place tiny-tcl tiny-integration tools reduced faults; do
    show_target "$target"
done
echo "ci: every target ended after $(( $(date +%s) - started )) s"

if [ -n "$failed" ]; then
    echo "ci: FAIL in$failed"
    exit 1
fi
echo "ci: PASS"
