#!/bin/bash
# Whole sign-off of dcr_engine: the build to GDS and the hand-off views,
# signoff's every check in both modes at all corners, and the project's own
# checks of what signoff does not measure.
#
# The run fails when signoff's verdict is neither PASS nor OPEN, or when an
# own check fails without a row of its name in signoff/pending. Every
# result is written to build/signoff/summary.txt.
set -uo pipefail

CONFIG=signoff/dcr_engine.toml
OUT=build/signoff
JOBS=${SIGNOFF_JOBS:-8}
FLOW=build/flow
mkdir -p $OUT
SUMMARY=$OUT/summary.txt
: > $SUMMARY
failed=0

note() { echo "$*" | tee -a $SUMMARY; }

note "signoff.sh: commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown), $(date -u '+%Y-%m-%d %H:%M UTC')"

# Build to GDS and the views
if ! make finish views; then
    note "build: FAILED, nothing else was run"
    exit 1
fi
note "build: GDS and views written"

# signoff, every check. The run records its figures in runs/signoff.csv,
# which is committed from the release run.
signoff run $CONFIG -j $JOBS --out $OUT/full --record -v > $OUT/full.out 2>&1
verdict=$(tail -1 $OUT/full.out)
note "signoff: $verdict"
if ! echo "$verdict" | grep -qE '^SIGNOFF (PASS|OPEN) '; then
    failed=$((failed + 1))
fi

# Own checks; a failure must stand in signoff/pending under its name
own() {
    local name=$1
    shift
    if "$@" > $OUT/own_$name.log 2>&1; then
        note "own $name: passed ($(tail -1 $OUT/own_$name.log))"
    elif grep -q "^$name " signoff/pending; then
        note "own $name: FAILED, listed in signoff/pending ($(tail -1 $OUT/own_$name.log))"
    else
        note "own $name: FAILED and not listed ($(tail -1 $OUT/own_$name.log))"
        failed=$((failed + 1))
    fi
}
own floorplan env CHECK_ODB=$FLOW/8_final.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
own scan_shift scripts/scan_shift $FLOW/8_final.v --work build/scan/signoff_shift
own four_state scripts/four_state --work build/scan/signoff_four_state
own slvt_share scripts/slvt_share $FLOW/8_final.odb
own gds_layers scripts/gds_layers $FLOW/8_final.gds

# Clock and hold figures of the tree stage and the final database, and
# pictures of the clock tree; these judge nothing, but one that cannot run
# fails the run
figure() {
    local name=$1
    shift
    if "$@" > $OUT/figure_$name.log 2>&1; then
        note "figure $name: written"
    else
        note "figure $name: FAILED ($(tail -1 $OUT/figure_$name.log))"
        failed=$((failed + 1))
    fi
}
QUIET="openroad -no_init -no_splash -threads 4 -exit"
figure clock_groups_cts env CHECK_ODB=$FLOW/6_cts.odb GROUP_DETAIL=12 $QUIET scripts/clock_groups.tcl
figure clock_groups_final env CHECK_ODB=$FLOW/8_final.odb SPEF=$FLOW/8_final.spef GROUP_DETAIL=12 $QUIET scripts/clock_groups.tcl
figure clock_report scripts/clock_report $FLOW
for stage in 6_cts 7_groute 8_final; do
    figure hold_buffers_$stage env CHECK_ODB=$FLOW/$stage.odb $QUIET scripts/hold_buffers.tcl
done
for stage in 6_cts 8_final; do
    figure clock_picture_$stage env CHECK_ODB=$FLOW/$stage.odb PICTURE=$OUT/clock_tree_$stage.png QT_QPA_PLATFORM=offscreen \
        openroad -gui -no_init -no_splash -threads 2 -exit scripts/clock_picture.tcl
done

note "signoff.sh: $failed unlisted failures"
exit $((failed > 0))
