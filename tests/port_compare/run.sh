#!/bin/sh
set -u

cd "$(dirname "$0")/../.."
: "${FLOW_HOME:=/opt/orfs/flow}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
out=${PORT_COMPARE_OUT:-build/port_compare_1_2}
old=${PORT_COMPARE_OLD:-build/eco/src}
new=${PORT_COMPARE_NEW:-build/release_1_2/src}
break=${PORT_COMPARE_BREAK:-}
suffix=_r11

for tree in "$old" "$new"; do
  [ -f "$tree/rtl/port/gbx_port.sv" ] || { echo "port_compare: no gbx_port in $tree"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out/r11" "$out/r12"

# module NAME TREE: the file that holds module NAME in a source tree
module() {
  ls "$2"/rtl/*/"$1".sv 2>/dev/null | head -n 1
}

# modules TREE: gbx_port and every module below it in a source tree
modules() {
  found=""
  pending=gbx_port
  while [ -n "$pending" ]; do
    next=""
    for name in $pending; do
      case " $found " in *" $name "*) continue ;; esac
      file=$(module "$name" "$1")
      [ -n "$file" ] || { echo "port_compare: module $name is missing from $1" >&2; return 1; }
      found="$found $name"
      next="$next $(sed -n 's/^ *\(gbx_[a-z0-9_]*\) *\(#\|u_\).*/\1/p' "$file")"
    done
    pending=$(echo $next)
  done
  echo $found
}

old_modules=$(modules "$old") || exit 1
new_modules=$(modules "$new") || exit 1

# release 1.1 takes the suffix on every module and on every instance of one
rename=""
for name in $old_modules; do
  rename="$rename -e s/\\b$name\\b/$name$suffix/g"
done
for name in $old_modules; do
  sed $rename "$(module "$name" "$old")" > "$out/r11/$name$suffix.sv"
done
for name in $new_modules; do
  cp "$(module "$name" "$new")" "$out/r12/"
done

# every module and instance of the copy renamed, so no module of release 1.2 can stand in for one of release 1.1
left=$(sed -n 's/^ *\(module \)\{0,1\}\(gbx_[a-z0-9_]*\).*/\2/p' "$out"/r11/*.sv | grep -v "$suffix\$" | sort -u)
if [ -n "$left" ]; then
  echo "port_compare: release 1.1 copy still names" $left
  exit 1
fi

# broken copies of release 1.2 (PORT_COMPARE_BREAK), each edit checked to have taken
case $break in
  "") ;;
  lrx_rising)
    # the entry gates take the rising edge again behind the falling-edge pin register
    sed -i 's/\.clk         (input_clk_n)/.clk         (lrx_clk)/' "$out/r12/gbx_lrx_fifo.sv"
    grep -q '(lrx_clk)' "$out/r12/gbx_lrx_fifo.sv" || { echo "port_compare: lrx_rising did not apply"; exit 1; } ;;
  hrx_bit)
    # bit 7 of every hrx entry stuck at zero
    sed -i 's/word <= hrx_data;/word <= hrx_data \& ~120'"'"'h80;/' "$out/r12/gbx_hrx_fifo.sv"
    grep -q "~120'h80" "$out/r12/gbx_hrx_fifo.sv" || { echo "port_compare: hrx_bit did not apply"; exit 1; } ;;
  hrx_unknown)
    # bit 0 of every hrx entry unknown
    sed -i 's/word <= hrx_data;/word <= {hrx_data[119:1], 1'"'"'bx};/' "$out/r12/gbx_hrx_fifo.sv"
    grep -q "1'bx}" "$out/r12/gbx_hrx_fifo.sv" || { echo "port_compare: hrx_unknown did not apply"; exit 1; } ;;
  *)
    echo "port_compare: PORT_COMPARE_BREAK=$break is none of lrx_rising, hrx_bit, hrx_unknown"
    exit 1 ;;
esac
echo "port_compare: release 1.1 from $old with suffix $suffix, release 1.2 from $new${break:+, broken by $break}"

# The simulator takes every core it finds, so it is held to two. Arguments go on as plusargs (+seed=N,
# +episodes=N, +am_period=N).
taskset -c "${PORT_COMPARE_CPUS:-0,1}" tools/four_state_sim.sh port_compare_tb "$out/sim.log" \
  "lib=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "lib=$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "lib=$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$new/tb/gbx_tb_pkg.sv" tests/port_compare/port_compare_tb.sv "$out"/r11/*.sv "$out"/r12/*.sv \
  "$@"
status=$?

grep '^port_compare: seed\|^port_compare: .* FIFO read data differed\|^port_compare: reached' "$out/sim.log"
if [ $status -eq 0 ] && grep -q '^PORT COMPARE PASS' "$out/sim.log"; then
  grep '^PORT COMPARE PASS' "$out/sim.log"
  exit 0
fi
if grep -q '^PORT COMPARE FAIL' "$out/sim.log"; then
  grep '^port_compare: .* differs from \|^port_compare: .* unknown at ' "$out/sim.log" | head -n 12
  grep '^port_compare: differences \|^port_compare: unknowns \|^port_compare: never' "$out/sim.log"
  grep '^PORT COMPARE FAIL' "$out/sim.log"
else
  tail -n 5 "$out/sim.log"
fi
echo "port_compare: exit status $status, log in $out/sim.log"
exit 1
