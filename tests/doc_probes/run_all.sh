#!/bin/sh
# every probe run behind the figures of the interface specification and the integration notes, and a summary
# of the FIGURE lines in $DOC_PROBES_OUT/summary.txt. Exits non-zero if a run fails.
set -u

cd "$(dirname "$0")/../.."
out=${DOC_PROBES_OUT:-build/doc_probes}
rm -rf "$out"
mkdir -p "$out"
status=0

# run TEST SEED [+PLUSARGS...]
run() {
  tests/doc_probes/run.sh "$@" > "$out/last.txt" || status=1
  cat "$out/last.txt" >> "$out/figures.txt"
}

for seed in $(seq 1 16); do
  run latency "$seed"
done
for seed in $(seq 1 32); do
  run drift "$seed"
done
for wander in 300 400; do
  for seed in $(seq 1 8); do
    DOC_PROBES_OUT=$out/wander_$wander run wander "$seed" "+wander_ps=$wander"
  done
done
for seed in $(seq 1 9); do
  run reopen "$seed"
done
for seed in 1 2; do
  for rate in ltx:200 ltx:-200 hrx_0:-200 hrx_1:200; do
    DOC_PROBES_OUT=$out/rate_${rate%:*}_${rate#*:} run rate "$seed" "+clock=${rate%:*}" "+ppm=${rate#*:}"
  done
done

{
  echo "hrx pins to read register (core edges), lowest and highest of every run:"
  sed -n 's/^FIGURE hrx_pins_to_read_register lane [01]: \([0-9]*\) to \([0-9]*\) .*/\1 \2/p' "$out/figures.txt" |
    awk 'NR == 1 || $1 < low { low = $1 } $2 > high { high = $2 } END { print "  " low " to " high }'
  echo "line FIFO write to ltx_data (ltx edges), every word and the first after the start:"
  sed -n 's/^FIGURE ltx_write_to_pins: \([0-9]*\) to \([0-9]*\) .* start \([0-9]*\),.*/\1 \2 \3/p' "$out/figures.txt" |
    awk 'NR == 1 || $1 < low { low = $1 } $2 > high { high = $2 } NR == 1 || $3 < first_low { first_low = $3 }
      $3 > first_high { first_high = $3 } END { print "  " low " to " high ", first word " first_low " to " first_high }'
  echo "host transmit FIFO at 200 ppm slow, first overflow after the read side starts (us), and the intervals:"
  sed -n 's/^FIGURE htx_overflow 0 at \([0-9.]*\) us.*/\1/p' "$out/figures.txt" |
    awk 'NR == 1 || $1 < low { low = $1 } $1 > high { high = $1 } END { print "  " low " to " high " in " NR " runs" }'
  sed -n 's/^FIGURE htx_overflow [1-9][0-9]* at .*, \([0-9.]*\) us after the last/\1/p' "$out/figures.txt" | sort -u |
    sed 's/^/  interval /'
  echo "wander, runs with a transmit FIFO event:"
  for wander in 300 400; do
    echo "  $wander ps: $(grep "^FIGURE wander $wander ps: STICKY" "$out/figures.txt" |
      grep -vc 'STICKY 00000000, DESKEW_RESTART port 0 00000') of $(grep -c "^FIGURE wander $wander ps: STICKY" "$out/figures.txt")"
  done
  echo "gate reopened with the SerDes clocks running, registers read once both sides carry traffic:"
  grep '^FIGURE reopen closure' "$out/figures.txt" | grep -o 'STICKY [0-9a-f]*, DESKEW_RESTART port 0 [01]*' |
    sort | uniq -c | sed 's/^ */  /'
  sed -n 's/^FIGURE reopen closure \([0-9]*\) ns: .*stale htx words \([0-9]*\) .*ltx traffic after \([0-9.-]*\) periods, htx traffic after \([0-9.-]*\) periods/\1 \2 \3 \4/p' \
    "$out/figures.txt" | awk '
      NR == 1 { short = $1; long = $1; stale_low = $2; stale_high = $2; ltx = 0; htx = 0; missing = 0 }
      { if ($1 < short) short = $1; if ($1 > long) long = $1; if ($2 < stale_low) stale_low = $2
        if ($2 > stale_high) stale_high = $2; if ($3 < 0 || $4 < 0) missing++
        if ($3 > ltx) ltx = $3; if ($4 > htx) htx = $4 }
      END { print "  " NR " closures of " short " to " long " ns: htx_data words after the reopen " stale_low " to " stale_high \
        ", ltx_data traffic within " ltx " marker periods, htx_data traffic within " htx ", " missing " without traffic after 10 periods" }'
  echo "a clock off its rate, lane 0 leading by 118 words (a negative ppm is fast):"
  sed -n 's/^FIGURE rate /  /p' "$out/figures.txt"
} > "$out/summary.txt"
cat "$out/summary.txt"
[ $status -eq 0 ] || echo "DOC PROBES FAIL: a run failed, see $out/figures.txt"
exit $status
