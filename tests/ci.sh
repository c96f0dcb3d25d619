#!/bin/bash
# the landing checks; each step's log is kept under build/ci/
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

step() {
    local name=$1
    shift
    local start=$SECONDS
    local verdict=PASS
    "$@" > "build/ci/$name.log" 2>&1 || verdict=FAIL
    echo "$verdict  $name ($((SECONDS - start)) s)" | tee "build/ci/$name.result"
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

# the keep-out check must reject the bloated LEF and a DEF without the routing blockages, each for its fault
keepout_check_rejects_bad_input() {
    local out
    out=$(python3 tests/check_keepout.py --lef tests/cases/keepout_bloated/block.lef \
        --def tests/cases/keepout_bloated/block.def)
    local status=$?
    echo "$out"
    [ $status -ne 0 ] && echo "$out" | grep -q "^FAIL  lef keep-out open" && echo "$out" | grep -q "^FAIL  def keep-out routing"
}

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# CI is centred on release 1.4, whose RTL and bench are release 1.2's with release 1.4's patches. The sign-off runs read only the patched
# sources, which are made before the lanes start. Each level's checks run as two sign-off runs, because inside one
# run a build holds the cores that the runs behind it wait for, and the mutant model is the largest build.
#
# The mutant runs are the longest chain, so they keep the normal priority, and the other lanes run niced and take
# the cores that the mutant runs leave. Each level's two runs both get its share of the cores, so together they ask
# for more than the machine has and no core stands idle while a lane still has work.
cores=$(nproc)
TOP_BENCH_CORES=${TOP_BENCH_CORES:-$((cores / 2 > 2 ? cores / 2 : 2))}
PORT_BENCH_CORES=${PORT_BENCH_CORES:-$((cores / 3 > 2 ? cores / 3 : 2))}
FILL_NICE=${FILL_NICE:-5}

mutants_top_lane() {
    step mutants_top signoff_step signoff/klaipeda_gbx_1_4.toml --only mutants \
        -j "$TOP_BENCH_CORES" --out build/ci/mutants_top
}

mutants_port_lane() {
    step mutants_port signoff_step signoff/gbx_port_1_4.toml --only mutants \
        -j "$PORT_BENCH_CORES" --out build/ci/mutants_port
}

bench_top_lane() {
    step bench_top signoff_step signoff/klaipeda_gbx_1_4.toml --only lock,design,bench,coverage \
        -j "$TOP_BENCH_CORES" --out build/ci/bench_top
}

bench_port_lane() {
    step bench_port signoff_step signoff/gbx_port_1_4.toml --only lock,design,bench,coverage \
        -j "$PORT_BENCH_CORES" --out build/ci/bench_port
}

flow_lane() {
    step model make model-1.4
    step lock signoff lock
    step xcheck make xcheck-1.4
    step latency make latency-1.4
    step synth make synth-1.4
    step equiv make equiv-1.4
    step early_top signoff_step signoff/klaipeda_gbx_1_4.toml --early build/klaipeda_gbx_1_4/synth.v -D port_views= \
        --out build/ci/early_top
    step place_port make place-gbx_port-1.4
    step equiv_place make equiv-place-1.4
    step check_place_port make check-place-1.4
    step check_floorplan_port make check-floorplan-1.4
    step check_floorplan_bad_input floorplan_check_rejects_bad_input
    step check_keepout_bad_input keepout_check_rejects_bad_input
    step check_spares_bad_input make check-spares-reject
    step early_port signoff_step signoff/gbx_port_1_4.toml --early build/gbx_port/results/asap7/gbx_port/release_1_4/3_place.def \
        --out build/ci/early_port
}

# Release 1.0's and release 1.1's landing checks no longer fit in the time. They stay as lanes that are named
# on the command line (make ci-older): release 1.0's benches and flow through global placement, and release
# 1.1's patched sources, model, port design and bench.
bench_port_1_0_lane() {
    step bench_port_1_0 signoff_step signoff/gbx_port.toml --only lock,design,bench,mutants,coverage \
        -j "$PORT_BENCH_CORES" --out build/ci/bench_port_1_0
}

bench_top_1_0_lane() {
    step bench_top_1_0 signoff_step signoff/klaipeda_gbx.toml --only lock,design,bench,mutants,coverage \
        -j "$TOP_BENCH_CORES" --out build/ci/bench_top_1_0
}

flow_1_0_lane() {
    step model_1_0 make model
    step xcheck_1_0 make xcheck
    step latency_1_0 make latency
    step synth_1_0 make synth
    step equiv_1_0 make equiv
    step early_top_1_0 signoff_step signoff/klaipeda_gbx.toml --early build/klaipeda_gbx/synth.v -D port_views= \
        --out build/ci/early_top_1_0
    step place_port_1_0 make place-gbx_port
    step equiv_place_1_0 make equiv-place
    step check_place_port_1_0 make check-place-gbx_port
    step check_floorplan_port_1_0 make check-floorplan-gbx_port
    step early_port_1_0 signoff_step signoff/gbx_port.toml --early build/gbx_port/results/asap7/gbx_port/base/3_place.def \
        --out build/ci/early_port_1_0
}

eco_1_1_lane() {
    step eco_sources make eco-sources
    step model_1_1 make model-1.1
    step design_port_1_1 signoff_step signoff/gbx_port_1_1.toml --only lock,design -j 2 --out build/ci/design_port_1_1
    step bench_top_1_1 signoff_step signoff/klaipeda_gbx_1_1.toml --only lock,design,bench -j 2 --out build/ci/bench_top_1_1
}

# the lanes named on the command line, else release 1.4's five, the longest first
start=$SECONDS
step sources_1_4 make sources-1.4
for lane in ${@:-mutants_top mutants_port bench_top bench_port flow}; do
    (
        case $lane in
            mutants_*) ;;
            # some versions of renice set the value rather than add to it
            *) renice -n $(($(nice) + FILL_NICE)) -p $BASHPID > /dev/null ;;
        esac
        "${lane}_lane"
    ) &
done
wait

# summary, in the order the steps ended
passed=0
failed=0
failures=""
for result in $(ls -tr build/ci/*.result); do
    name=$(basename "$result" .result)
    if grep -q '^PASS' "$result"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "--- $name"
        tail -n 20 "build/ci/$name.log"
    fi
done

echo "total $((SECONDS - start)) s"
if [ $failed -ne 0 ]; then
    echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
