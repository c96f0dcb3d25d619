#!/bin/sh
# one probe run on release 1.3's RTL: run.sh TEST SEED [+PLUSARGS...], log in $DOC_PROBES_OUT/TEST_SEED.log
# the lines that carry the figures start with FIGURE, and a run that ends without DOC PROBE DONE fails
set -u

cd "$(dirname "$0")/../.."
: "${FLOW_HOME:=/opt/orfs/flow}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
out=${DOC_PROBES_OUT:-build/doc_probes}
source=${DOC_PROBES_SOURCE:-build/release_1_2/src}
test=$1
seed=$2
shift 2
mkdir -p "$out"
log=$out/${test}_$seed.log

tools/four_state_sim.sh doc_probe_tb "$log" \
  "lib=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "lib=$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "lib=$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  tests/doc_probes/doc_probe_tb.sv "$source"/rtl/common/*.sv "$source"/rtl/port/*.sv "$source"/rtl/top/*.sv \
  "$source"/rtl/macros/fakeregfile_128x64.sv \
  "+test=$test" "+seed=$seed" "$@"
status=$?

grep '^doc_probe: seed\|^FIGURE' "$log"
if [ $status -eq 0 ] && grep -q '^DOC PROBE DONE' "$log"; then
  exit 0
fi
tail -n 5 "$log"
echo "DOC PROBE FAIL: $test seed $seed, exit status $status, log in $log"
exit 1
