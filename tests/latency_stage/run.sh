#!/bin/sh
# The bench's latency check on patched copies of the RTL: one added stage on the line-bound path must add
# exactly one core cycle to the traced worst, and four must take it past the limit, so that the bench fails
# with its latency message. Exits non-zero when either does not happen.
# LATENCY_STAGE_FAILING=stage_1.patch shows the script fail, on a patch that stays within the limit.
set -u

cd "$(dirname "$0")/../.."
: "${FLOW_HOME:=/opt/orfs/flow}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
out=${LATENCY_STAGE_OUT:-build/latency_stage}
limit=14

# run NAME [PATCH]: the workload run on a copy of rtl/, patched
run() {
  copy=$out/$1
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  if [ $# -gt 1 ] && ! patch -s -p1 -d "$copy/rtl" < "tests/latency_stage/$2"; then
    echo "LATENCY STAGE FAIL: $2 does not apply to rtl/"
    exit 1
  fi
  printf '`timescale 1ns/1fs\n' > "$copy/timescale.sv"
  tools/four_state_sim.sh klaipeda_gbx_tb "$copy/sim.log" \
    "lib=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "lib=$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "lib=$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$copy/timescale.sv" "$copy"/rtl/common/*.sv "$copy"/rtl/port/*.sv "$copy"/rtl/top/*.sv \
    "$copy/rtl/macros/fakeregfile_128x64.sv" \
    tb/gbx_tb_pkg.sv tb/gbx_tb_clock.sv tb/gbx_tb_host_source.sv tb/gbx_tb_stream_checker.sv \
    tb/gbx_tb_loopback.sv tb/klaipeda_gbx_tb.sv \
    +test=workload +period_ns=1
  worst=$(sed -n 's/^FIGURE latency_cycles \([0-9]*\)$/\1/p' "$copy/sim.log")
}

run frozen
base=$worst
if ! grep -q '^BENCH PASS' "$out/frozen/sim.log" || [ -z "$base" ]; then
  echo "LATENCY STAGE FAIL: the bench does not pass with a latency figure on the frozen RTL, log in $out/frozen/sim.log"
  exit 1
fi
if [ $((base + 4)) -le $limit ]; then
  echo "LATENCY STAGE FAIL: four added stages give $((base + 4)) cycles, within the limit of $limit, so stage_4.patch can't show the check fail"
  exit 1
fi

run stage_1 stage_1.patch
if ! grep -q '^BENCH PASS' "$out/stage_1/sim.log" || [ "$worst" != $((base + 1)) ]; then
  echo "LATENCY STAGE FAIL: one added stage gave worst ${worst:-none} against $base frozen, log in $out/stage_1/sim.log"
  exit 1
fi

failing=${LATENCY_STAGE_FAILING:-stage_4.patch}
run stage_4 "$failing"
message=$(grep -m 1 'BENCH FAIL at .*latency: ' "$out/stage_4/sim.log")
if [ -z "$message" ] || grep -q '^BENCH PASS' "$out/stage_4/sim.log"; then
  echo "LATENCY STAGE FAIL: $failing did not fail the latency check, log in $out/stage_4/sim.log"
  exit 1
fi

echo "frozen RTL: worst $base core cycles; one added stage: $((base + 1)); four added stages: the bench fails"
echo "$message"
echo "LATENCY STAGE PASS"
