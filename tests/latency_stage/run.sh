#!/bin/sh
# Every bench run with the latency probes, on the frozen RTL and on patched copies. The frozen RTL must pass each
# run within 14 core cycles, one added stage on the line-bound path must add exactly one cycle to the worst, and
# four must take it past the limit, so that the bench fails with its latency message. Exits non-zero otherwise.
# LATENCY_STAGE_FAILING=stage_1.patch shows the script fail, on a patch that stays within the limit.
set -u

cd "$(dirname "$0")/../.."
: "${FLOW_HOME:=/opt/orfs/flow}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
out=${LATENCY_STAGE_OUT:-build/latency_stage}
# LATENCY_SOURCE names a tree with rtl/ and tb/ of its own, such as a release's patched copy
source=${LATENCY_SOURCE:-.}
limit=14
tests="workload standby reset_core reset_serdes skew gate marker_errors cfg phases host_order marker_limits positions"

# run COPY TEST [PATCH]: one bench run on a copy of rtl/, patched
run() {
  copy=$out/$1
  if [ ! -d "$copy/rtl" ]; then
    mkdir -p "$copy"
    cp -r "$source/rtl" "$copy/rtl"
    if [ $# -gt 2 ] && ! patch -s -p1 -d "$copy/rtl" < "tests/latency_stage/$3"; then
      echo "LATENCY STAGE FAIL: $3 does not apply to $source/rtl/"
      exit 1
    fi
    printf '`timescale 1ns/1fs\n' > "$copy/timescale.sv"
  fi
  log=$copy/$2.log
  tools/four_state_sim.sh klaipeda_gbx_tb "$log" \
    "lib=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "lib=$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "lib=$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$copy/timescale.sv" "$copy"/rtl/common/*.sv "$copy"/rtl/port/*.sv "$copy"/rtl/top/*.sv \
    "$copy/rtl/macros/fakeregfile_128x64.sv" \
    "$source"/tb/gbx_tb_pkg.sv $(ls "$source"/tb/*.sv | grep -v '_pkg\.sv$') \
    "+test=$2" +period_ns=1
  worst=$(sed -n 's/^FIGURE latency_cycles \([0-9]*\)$/\1/p' "$log")
}

rm -rf "$out"
base=-1
for test in $tests; do
  run frozen "$test"
  if ! grep -q '^BENCH PASS' "$log" || grep -q '^latency in core cycles not measured' "$log"; then
    echo "LATENCY STAGE FAIL: run $test on the frozen RTL, log in $log"
    exit 1
  fi
  if [ -z "$worst" ] && [ "$test" != standby ]; then
    echo "LATENCY STAGE FAIL: run $test traced no word, log in $log"
    exit 1
  fi
  echo "frozen RTL, $test: worst ${worst:-none (no line traffic)}"
  if [ -n "$worst" ] && [ "$worst" -gt "$base" ]; then
    base=$worst
  fi
done
if [ $((base + 4)) -le $limit ]; then
  echo "LATENCY STAGE FAIL: four added stages give $((base + 4)) cycles, within the limit of $limit, so stage_4.patch can't show the check fail"
  exit 1
fi

run stage_1 workload stage_1.patch
if ! grep -q '^BENCH PASS' "$log" || [ "$worst" != $((base + 1)) ]; then
  echo "LATENCY STAGE FAIL: one added stage gave worst ${worst:-none} against $base on the frozen RTL, log in $log"
  exit 1
fi
echo "one added stage, workload: worst $worst"

failing=${LATENCY_STAGE_FAILING:-stage_4.patch}
run stage_4 workload "$failing"
message=$(grep -m 1 'BENCH FAIL at .*latency: ' "$log")
if [ -z "$message" ] || grep -q '^BENCH PASS' "$log"; then
  echo "LATENCY STAGE FAIL: $failing did not fail the latency check, log in $log"
  exit 1
fi
echo "four added stages, workload: $message"
echo "LATENCY STAGE PASS: worst $base core cycles on the frozen RTL, limit $limit"
