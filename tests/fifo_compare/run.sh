#!/bin/sh
# four-state run of release 1.2's hrx and lrx FIFOs beside release 1.1's, compared on the read side every core cycle
# arguments are passed on as plusargs (+seed=N, +episodes=N); FIFO_COMPARE_BREAK=lrx_rising or hrx_bit runs a
# broken copy of release 1.2 to show the check fail
set -u

cd "$(dirname "$0")/../.."
: "${FLOW_HOME:=/opt/orfs/flow}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
out=${FIFO_COMPARE_OUT:-build/fifo_compare_1_2}
old=${FIFO_COMPARE_OLD:-build/eco/src}
new=${FIFO_COMPARE_NEW:-build/release_1_2/src}
break=${FIFO_COMPARE_BREAK:-}
suffix=_r11

rm -rf "$out"
mkdir -p "$out/r11" "$out/r12"

# module NAME TREE: the file that holds module NAME in a source tree
module() {
  ls "$2"/rtl/*/"$1".sv 2>/dev/null | head -n 1
}

# the FIFOs and every module below them, from both releases
modules=""
pending="gbx_hrx_fifo gbx_lrx_fifo"
while [ -n "$pending" ]; do
  found=""
  for name in $pending; do
    case " $modules " in *" $name "*) continue ;; esac
    modules="$modules $name"
    for tree in "$old" "$new"; do
      file=$(module "$name" "$tree")
      [ -n "$file" ] && found="$found $(sed -n 's/^ *\(gbx_[a-z0-9_]*\) *u_.*/\1/p' "$file")"
    done
  done
  pending=$(echo $found)
done

# release 1.1's copy takes the suffix on each module that is missing from release 1.2 or differs there
renamed=""
for name in $modules; do
  old_file=$(module "$name" "$old")
  new_file=$(module "$name" "$new")
  if [ -n "$old_file" ]; then
    case $name in
      gbx_hrx_fifo|gbx_lrx_fifo) renamed="$renamed $name" ;;
      *) [ -n "$new_file" ] && cmp -s "$old_file" "$new_file" || renamed="$renamed $name" ;;
    esac
  fi
  [ -n "$new_file" ] && cp "$new_file" "$out/r12/"
done
rename=""
for name in $renamed; do
  rename="$rename -e s/\\b$name\\b/$name$suffix/g"
done
for name in $renamed; do
  sed $rename "$(module "$name" "$old")" > "$out/r11/$name$suffix.sv"
done

# broken copies of release 1.2, each edit checked to have taken
case $break in
  "") ;;
  lrx_rising)
    # the entry gates take the rising edge again behind the falling-edge pin register
    sed -i 's/\.clk         (input_clk_n)/.clk         (lrx_clk)/' "$out/r12/gbx_lrx_fifo.sv"
    grep -q '(lrx_clk)' "$out/r12/gbx_lrx_fifo.sv" || { echo "fifo_compare: lrx_rising did not apply"; exit 1; } ;;
  hrx_bit)
    # bit 7 of every hrx entry stuck at zero
    sed -i 's/word <= hrx_data;/word <= hrx_data \& ~120'"'"'h80;/' "$out/r12/gbx_hrx_fifo.sv"
    grep -q "~120'h80" "$out/r12/gbx_hrx_fifo.sv" || { echo "fifo_compare: hrx_bit did not apply"; exit 1; } ;;
  *)
    echo "fifo_compare: FIFO_COMPARE_BREAK=$break is none of lrx_rising, hrx_bit"
    exit 1 ;;
esac
echo "fifo_compare: release 1.1 as$renamed with suffix $suffix${break:+, release 1.2 broken by $break}"

tools/four_state_sim.sh fifo_compare_tb "$out/sim.log" \
  "lib=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "lib=$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  tests/fifo_compare/fifo_compare_tb.sv "$out"/r11/*.sv "$out"/r12/*.sv \
  "$@"
status=$?

grep '^fifo_compare: [0-9]* x \|^fifo_compare: seed' "$out/sim.log"
if [ $status -eq 0 ] && grep -q '^FIFO COMPARE PASS' "$out/sim.log"; then
  grep '^FIFO COMPARE PASS' "$out/sim.log"
  exit 0
fi
if grep -q '^FIFO COMPARE FAIL' "$out/sim.log"; then
  grep '^fifo_compare: .* differs \|^fifo_compare: .* unknown\|^fifo_compare: a FIFO' "$out/sim.log" | head -n 10
  grep '^FIFO COMPARE FAIL' "$out/sim.log"
else
  tail -n 5 "$out/sim.log"
fi
echo "fifo_compare: exit status $status, log in $out/sim.log"
exit 1
