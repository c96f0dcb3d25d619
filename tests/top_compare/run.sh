#!/bin/sh
set -u

cd "$(dirname "$0")/../.."
: "${FLOW_HOME:=/opt/orfs/flow}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
out=${TOP_COMPARE_OUT:-build/top_compare_1_2}
old=${TOP_COMPARE_OLD:-build/eco/src}
new=${TOP_COMPARE_NEW:-build/release_1_2/src}
break=${TOP_COMPARE_BREAK:-}
suffix=_r11

for tree in "$old" "$new"; do
  [ -f "$tree/rtl/top/klaipeda_gbx.sv" ] || { echo "top_compare: no klaipeda_gbx in $tree"; exit 1; }
done
[ -f "$new/tb/gbx_tb_pkg.sv" ] || { echo "top_compare: no bench package in $new"; exit 1; }
rm -rf "$out"
mkdir -p "$out/r11" "$out/r12"

# module NAME TREE: the file that holds module NAME in a source tree
module() {
  ls "$2"/rtl/*/"$1".sv 2>/dev/null | head -n 1
}

# modules TREE: klaipeda_gbx and every module below it, the macro model included. An instance of a name with
# no source file must be a kit cell.
modules() {
  found=""
  pending=klaipeda_gbx
  while [ -n "$pending" ]; do
    next=""
    for name in $pending; do
      case " $found " in *" $name "*) continue ;; esac
      file=$(module "$name" "$1")
      if [ -z "$file" ]; then
        case $name in
          *_ASAP7_75t_*) continue ;;
          *) echo "top_compare: module $name is missing from $1" >&2; return 1 ;;
        esac
      fi
      grep -q "^module $name\b" "$file" || { echo "top_compare: $file does not define $name" >&2; return 1; }
      found="$found $name"
      next="$next $(sed -n 's/^ *\([A-Za-z][A-Za-z0-9_]*\) \+\(#\|u_\).*/\1/p' "$file")"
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
pattern=$(echo $old_modules | sed 's/ /\\|/g')
left=$(sed -n 's/^ *\(module \)\{0,1\}\('"$pattern"'\)\b.*/\2/p' "$out"/r11/*.sv | grep -v "$suffix\$" | sort -u)
if [ -n "$left" ]; then
  echo "top_compare: release 1.1 copy still names" $left
  exit 1
fi

# broken copies of release 1.2 (TOP_COMPARE_BREAK), each edit checked to have taken exactly once
top=$out/r12/klaipeda_gbx.sv
decoder=$out/r12/gbx_cfg_decoder.sv
deskew_lane='\.dsk_wr_data_0      (dsk_wr_data\[2\]\[0\])'
case $break in
  "") ;;
  deskew_bit)
    # bit 5 of port 2's lane 0 words stuck at one where deskew 2 takes them
    sed -i "s/$deskew_lane/.dsk_wr_data_0      (dsk_wr_data[2][0] | 128'h20)/" "$top"
    edited=$(grep -c "dsk_wr_data\[2\]\[0\] | 128'h20" "$top") ;;
  deskew_unknown)
    # bit 0 of port 2's lane 0 words unknown where deskew 2 takes them
    sed -i "s/$deskew_lane/.dsk_wr_data_0      ({dsk_wr_data[2][0][127:1], 1'bx})/" "$top"
    edited=$(grep -c "dsk_wr_data\[2\]\[0\]\[127:1\], 1'bx" "$top") ;;
  read_bit)
    # bit 2 of every port register read stuck at one in the decoder
    sed -i "s/read_word <= reg_rdata\[port\];/read_word <= reg_rdata[port] | 32'h4;/" "$decoder"
    edited=$(grep -c "reg_rdata\[port\] | 32'h4" "$decoder") ;;
  *)
    echo "top_compare: TOP_COMPARE_BREAK=$break is none of deskew_bit, deskew_unknown, read_bit"
    exit 1 ;;
esac
if [ -n "$break" ] && [ "$edited" != 1 ]; then
  echo "top_compare: $break took $edited times"
  exit 1
fi
echo "top_compare: release 1.1 from $old with suffix $suffix, release 1.2 from $new${break:+, broken by $break}"

# The simulator takes every core it finds, so it is held to one. Arguments go on as plusargs (+seed=N,
# +episodes=N, +am_period=N, +shown=N).
taskset -c "${TOP_COMPARE_CPUS:-0}" tools/four_state_sim.sh top_compare_tb "$out/sim.log" \
  "lib=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "lib=$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "lib=$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$new/tb/gbx_tb_pkg.sv" tests/top_compare/top_compare_tb.sv "$out"/r11/*.sv "$out"/r12/*.sv \
  "$@"
status=$?

grep '^top_compare: seed' "$out/sim.log"
grep '^top_compare: port [0-3] dsk_wr_data_[01] inside differs' "$out/sim.log" | head -n 12
grep '^top_compare: .* aimed at entry 0\|^top_compare: port [0-3] \(lane [01] \|reached\|sent\)' "$out/sim.log"
if [ $status -eq 0 ] && grep -q '^TOP COMPARE PASS' "$out/sim.log"; then
  grep '^TOP COMPARE PASS' "$out/sim.log"
  exit 0
fi
if grep -q '^TOP COMPARE FAIL' "$out/sim.log"; then
  grep '^top_compare: .* differs from \|^top_compare: .* unknown at ' "$out/sim.log" | grep -v ' inside differs ' |
    head -n 12
  grep '^top_compare: differences \|^top_compare: unknowns \|^top_compare: never' "$out/sim.log"
  grep '^TOP COMPARE FAIL' "$out/sim.log"
else
  tail -n 5 "$out/sim.log"
fi
echo "top_compare: exit status $status, log in $out/sim.log"
exit 1
