#!/bin/sh
# four-state run of the top: no control output may be unknown once every reset is released
# arguments are passed on as plusargs, for example +stop_clock=17 to show the check fail
set -u

cd "$(dirname "$0")/../.."
: "${FLOW_HOME:=/opt/orfs/flow}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
out=${XCHECK_OUT:-build/xcheck}
# XCHECK_SOURCE names a tree with an rtl/ of its own, such as a release's patched copy
source=${XCHECK_SOURCE:-.}
mkdir -p "$out"

tools/four_state_sim.sh xcheck_tb "$out/sim.log" \
  "lib=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "lib=$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "lib=$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  tests/xcheck/xcheck_tb.sv "$source"/rtl/common/*.sv "$source"/rtl/port/*.sv "$source"/rtl/top/*.sv \
  "$source"/rtl/macros/fakeregfile_128x64.sv \
  "$@"
status=$?

if [ $status -eq 0 ] && grep -q '^XCHECK PASS' "$out/sim.log"; then
  grep '^XCHECK PASS' "$out/sim.log"
  exit 0
fi
if grep -q '^xcheck:' "$out/sim.log"; then
  grep '^xcheck:' "$out/sim.log" | head -n 10
else
  tail -n 5 "$out/sim.log"
fi
echo "XCHECK FAIL: exit status $status, log in $out/sim.log"
exit 1
