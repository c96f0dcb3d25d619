#!/bin/bash
# the landing checks; each step's log is kept under build/ci/
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name ($((SECONDS - start)) s)"
        tail -n 20 "build/ci/$name.log"
    fi
}

# a sign-off run passes with OPEN or PARTIAL, whose exit status is 0
signoff_step() {
    signoff run "$@"
}

# the floorplan check must reject the small bad input
floorplan_check_rejects_bad_input() {
    ! python3 tests/check_floorplan.py --config tests/cases/bad_port/config.mk \
        --placed tests/cases/bad_port/placed.def \
        --lef "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef" \
        --lef "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"
}

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
port_def=build/gbx_port/results/asap7/gbx_port/base/3_place.def

step model make model
step lock signoff lock
step bench_port signoff_step signoff/gbx_port.toml --only lock,design,bench,mutants --out build/ci/bench_port
step bench_top signoff_step signoff/klaipeda_gbx.toml --only lock,design,bench,mutants --out build/ci/bench_top
step xcheck make xcheck
step synth make synth
step equiv make equiv
step place_port make place-gbx_port
step check_place_port make check-place-gbx_port
step check_floorplan_port make check-floorplan-gbx_port
step check_floorplan_bad_input floorplan_check_rejects_bad_input
step early_port signoff_step signoff/gbx_port.toml --early "$port_def" --out build/ci/early_port
step early_top signoff_step signoff/klaipeda_gbx.toml --early build/klaipeda_gbx/synth.v -D port_views= --out build/ci/early_top

if [ $failed -ne 0 ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
