#!/bin/bash
# Landing checks: sign-off's function groups, the flow through placement,
# sign-off's early constraint check, the floorplan check, the scan stage
# and the project's own checks
set -uo pipefail

CONFIG=signoff/dcr_engine.toml
OUT=build/ci
mkdir -p $OUT
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "ci: $name"
    if "$@" > $OUT/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED"
        tail -40 $OUT/$name.log
    fi
}

# A verdict line other than PASS, OPEN or PARTIAL fails the step
verdict() {
    local log=$1
    tail -1 "$log"
    tail -1 "$log" | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL) '
}

function_checks() {
    signoff run $CONFIG --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function -v > $OUT/function.out 2>&1
    verdict $OUT/function.out
}

early_check() {
    signoff run $CONFIG --early build/flow/4_place.odb -j 4 --out build/signoff/ci-early -v > $OUT/early.out 2>&1
    verdict $OUT/early.out
}

floorplan_check() {
    CHECK_ODB=build/flow/4_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
}

# The flipped way must fail the check, or the check proves nothing
floorplan_check_fails_on_bad_input() {
    if CHECK_ODB=build/flow/4_place.odb CHECK_DAMAGE=tests/cases/floorplan_flipped_way.tcl \
        openroad -no_init -no_splash -exit scripts/check_floorplan.tcl; then
        echo "the check passed a flipped way"
        return 1
    fi
    return 0
}

# The floorplan must refuse a netlist that overfills the fixed outline
floorplan_utilization_fails_on_bad_input() {
    python3 tests/cases/doubled_logic_netlist.py build/flow/1_synth.v $OUT/doubled_logic.v || return 1
    if SYNTH_NETLIST=$OUT/doubled_logic.v FLOOR_ODB=$OUT/doubled_logic.odb FLOW_SDC=constraints/func.sdc STACK_DIR=build/stack \
        openroad -no_init -no_splash -threads 2 -exit flow/floorplan.tcl; then
        echo "the floorplan took a netlist with every cell twice"
        return 1
    fi
    grep -q "starting utilization .* is over 60% of the fixed core" $OUT/floorplan_utilization_bad_input.log
}

# Each own check must fail on its bad input, or it proves nothing
fails_on_bad_input() {
    local log=$1 pattern=$2
    shift 2
    if "$@" > $log 2>&1; then
        cat $log
        echo "the check passed its bad input"
        return 1
    fi
    cat $log
    tail -1 $log | grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' && grep -q "$pattern" $log
}

four_state_fails_on_bad_input() {
    tests/cases/rtl_without_reset.sh build/scan/ci_rtl_without_reset || return 1
    fails_on_bad_input $OUT/four_state_bad.out "FAIL axi_bvalid unknown" \
        scripts/four_state --source build/scan/ci_rtl_without_reset --work build/scan/ci_four_state_bad
}

slvt_share_fails_on_bad_input() {
    fails_on_bad_input $OUT/slvt_share_bad.out "FAIL SLVT" scripts/slvt_share tests/cases/slvt_heavy.v
}

gds_layers_fails_on_bad_input() {
    $PYTHON_EXE tests/cases/gds_with_m8.py $OUT/gds_with_m8.gds || return 1
    fails_on_bad_input $OUT/gds_layers_bad.out "FAIL M8" scripts/gds_layers $OUT/gds_with_m8.gds
}

scan_shift_fails_on_bad_input() {
    python3 tests/cases/scan_cut_link.py build/flow/5_scan.v $OUT/scan_cut_link.v || return 1
    fails_on_bad_input $OUT/scan_shift_bad.out "is broken" \
        scripts/scan_shift $OUT/scan_cut_link.v --work build/scan/ci_shift_bad
}

# The hold step measure must refuse a dump line that it cannot read
hold_step_fails_on_bad_input() {
    scripts/hold_step tests/cases/hold_dump_good.txt tests/cases/hold_dump_good.txt || return 1
    if scripts/hold_step tests/cases/hold_dump_good.txt tests/cases/hold_dump_bad.txt; then
        echo "hold_step read a line with no slack"
        return 1
    fi
    return 0
}

step four_state scripts/four_state --work build/scan/ci_four_state
step hold_step_bad_input hold_step_fails_on_bad_input

# A mirrored cell must fail the comparison of two builds
repeat_check_fails_on_bad_input() {
    scripts/repeat_check --def tests/cases/repeat_placed.def tests/cases/repeat_placed.def || return 1
    if scripts/repeat_check --def tests/cases/repeat_placed.def tests/cases/repeat_mirrored.def; then
        echo "repeat_check passed a mirrored cell"
        return 1
    fi
    return 0
}
step repeat_check_bad_input repeat_check_fails_on_bad_input
step four_state_bad_input four_state_fails_on_bad_input
step slvt_share_bad_input slvt_share_fails_on_bad_input
step gds_layers_bad_input gds_layers_fails_on_bad_input
step stack make stack
function_checks > $OUT/function.status 2>&1 &
function_pid=$!
step flow_place make flow-place
if wait $function_pid; then
    passed=$((passed + 1))
    echo "ci: function passed"
else
    failed=$((failed + 1))
    echo "ci: function FAILED"
    grep -E "^(PASS|FAIL|ERROR|OPEN)|FAIL|error" $OUT/function.out | head -40
fi
tail -3 $OUT/function.out
step early early_check
tail -3 $OUT/early.out
step floorplan floorplan_check
grep "^check:" $OUT/floorplan.log
step floorplan_bad_input floorplan_check_fails_on_bad_input
step floorplan_utilization_bad_input floorplan_utilization_fails_on_bad_input
step slvt_share scripts/slvt_share build/flow/4_place.odb

# Scan stage, and the shift simulation on its netlist beside the cut chain
step scan make scan
scan_shift_fails_on_bad_input > $OUT/scan_shift_bad_input.log 2>&1 &
bad_shift_pid=$!
step scan_shift scripts/scan_shift build/flow/5_scan.v --work build/scan/ci_shift
tail -3 $OUT/scan_shift.log
echo "ci: scan_shift_bad_input"
if wait $bad_shift_pid; then
    passed=$((passed + 1))
    echo "ci: scan_shift_bad_input passed"
else
    failed=$((failed + 1))
    echo "ci: scan_shift_bad_input FAILED"
    tail -40 $OUT/scan_shift_bad_input.log
fi

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
