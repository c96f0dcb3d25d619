Probe runs for the documents
============================

Five figures of the interface specification and the integration notes need a simulation, and the signs of a clock off
its rate were run as well. They come from ``make doc-probes`` on commit 4b4d9fc, run on release 1.3's sources
(``make sources-1.2``) with one simulator thread a run. The target runs ``tests/doc_probes/run_all.sh``, which makes
81 runs of the probe testbench and writes the summary below into ``build/doc_probes/summary.txt``. Every run
finished.

The probe testbench drives port 0 of the top alone. Ports 1 to 3 are gated and held in reset with their SerDes
clocks stopped, and the south group's gate is closed. Both host lanes carry a marker block at symbol 0 and bit
offset 0 every 256 words, and the line receive input carries its own line stream with a marker every 256 words, so
the host-bound path does not depend on the line-bound one. Each seed gives every clock a random phase and delays
each lane by 0 to 19 words, except in the rate runs, where lane 1 lags by 118 words. The figures are read from the
pins and, where the documents count inside the port, from the FIFOs' registers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Document
     - Before
     - Probe
     - Runs
   * - htx FIFO at 200 ppm slow, first overflow after the read side starts
     - integration notes, Clocks
     - about 23 us
     - 8.8 to 17.0 us
     - drift, seeds 1 to 32
   * - htx FIFO at 200 ppm slow, later overflows
     - integration notes, Clocks
     - every 45 us
     - every 5.647 us, once 5.743 us
     - drift, seeds 1 to 32
   * - hrx sampling edge to the hrx FIFO's read register
     - interface specification, Latency
     - not given
     - third core edge, every word of every run
     - latency, seeds 1 to 16
   * - line FIFO write to ltx_data
     - interface specification, Latency
     - not given
     - fourth to sixth ltx edge, the first word after the start also
     - latency, seeds 1 to 16
   * - slow wander taken by the transmit FIFOs
     - integration notes, Clocks
     - not given
     - 300 ps either way (no event in 8 runs), 400 ps gave an htx underflow in 1 run of 8
     - wander, seeds 1 to 8 at each amplitude
   * - registers after a gate reopen with the SerDes clocks running
     - integration notes, Unused ports, and interface specification, Deskew
     - not given
     - STICKY 0x2BF and DESKEW_RESTART lock, inactive and transmit after each of 144 closures
     - reopen, seeds 1 to 9
   * - traffic again after such a reopen
     - integration notes, Unused ports
     - not given
     - ltx_data within 4.06 marker periods, htx_data within 3.01
     - reopen, seeds 1 to 9
   * - htx_data words after such a reopen, before the line lock's restart
     - interface specification, Host-bound path
     - 4 to 10 words
     - 0 to 2 words, the line words that followed the last word before the closure, in order
     - reopen, seeds 1 to 9
   * - ltx_clk 200 ppm slow
     - integration notes, Clocks
     - ltx FIFO bits in STICKY, deskew restarts with cause transmit
     - STICKY clear, deskew restart with cause overrun after 42 us
     - rate, seeds 1 and 2
   * - ltx_clk 200 ppm fast
     - integration notes, Clocks
     - as above
     - ltx underflow (STICKY bit 7), deskew restart with cause transmit after 15 us
     - rate, seeds 1 and 2
   * - leading host lane 200 ppm fast
     - integration notes, Clocks
     - not given
     - STICKY clear, deskew restart with cause overrun after 44 us
     - rate, seeds 1 and 2
   * - lagging host lane 200 ppm slow, ltx_clk at the leading lane's rate
     - integration notes, Clocks
     - not given
     - ltx underflow, deskew restart with cause transmit after 15 us
     - rate, seeds 1 and 2

The summary of the run::

  hrx pins to read register (core edges), lowest and highest of every run:
    3 to 3
  line FIFO write to ltx_data (ltx edges), every word and the first after the start:
    4 to 6, first word 4 to 6
  host transmit FIFO at 200 ppm slow, first overflow after the read side starts (us), and the intervals:
    8.801 to 17.001 in 32 runs
    interval 5.647
    interval 5.743
  wander, runs with a transmit FIFO event:
    300 ps: 0 of 8
    400 ps: 1 of 8
  gate reopened with the SerDes clocks running, registers read once both sides carry traffic:
    144 STICKY 000002bf, DESKEW_RESTART port 0 11100
    144 closures of 15 to 215 ns: htx_data words after the reopen 0 to 2, ltx_data traffic within 4.06 marker periods, htx_data traffic within 3.01, 0 without traffic after 10 periods
  a clock off its rate, lane 0 leading by 118 words (a negative ppm is fast):
    ltx 200 ppm slow: first deskew restart 42.220 us after the start, STICKY 00000000, DESKEW_RESTART port 0 00001
    ltx -200 ppm slow: first deskew restart 14.885 us after the start, STICKY 00000080, DESKEW_RESTART port 0 10000
    hrx_0 -200 ppm slow: first deskew restart 44.489 us after the start, STICKY 00000000, DESKEW_RESTART port 0 00001
    hrx_1 200 ppm slow: first deskew restart 14.843 us after the start, STICKY 00000080, DESKEW_RESTART port 0 10000
    ltx 200 ppm slow: first deskew restart 42.629 us after the start, STICKY 00000000, DESKEW_RESTART port 0 00001
    ltx -200 ppm slow: first deskew restart 14.657 us after the start, STICKY 00000080, DESKEW_RESTART port 0 10000
    hrx_0 -200 ppm slow: first deskew restart 44.645 us after the start, STICKY 00000000, DESKEW_RESTART port 0 00001
    hrx_1 200 ppm slow: first deskew restart 14.720 us after the start, STICKY 00000080, DESKEW_RESTART port 0 10000

The same 81 runs on release 1.4's sources (``DOC_PROBES_SOURCE=build/release_1_4/src``, commit c68ddb6, which
``make doc-probes`` now reads) gave the same summary line for line, but for the times of the rate runs, whose signs
and causes are the same::

    ltx 200 ppm slow: first deskew restart 42.509 us after the start, STICKY 00000000, DESKEW_RESTART port 0 00001
    ltx -200 ppm slow: first deskew restart 9.529 us after the start, STICKY 00000080, DESKEW_RESTART port 0 10000
    hrx_0 -200 ppm slow: first deskew restart 44.779 us after the start, STICKY 00000000, DESKEW_RESTART port 0 00001
    hrx_1 200 ppm slow: first deskew restart 15.132 us after the start, STICKY 00000080, DESKEW_RESTART port 0 10000
    ltx 200 ppm slow: first deskew restart 37.270 us after the start, STICKY 00000000, DESKEW_RESTART port 0 00001
    ltx -200 ppm slow: first deskew restart 14.946 us after the start, STICKY 00000080, DESKEW_RESTART port 0 10000
    hrx_0 -200 ppm slow: first deskew restart 44.934 us after the start, STICKY 00000000, DESKEW_RESTART port 0 00001
    hrx_1 200 ppm slow: first deskew restart 15.009 us after the start, STICKY 00000080, DESKEW_RESTART port 0 10000

The extremes of release 1.3's run come from these runs::

  doc_probe: seed 15, phases (ns) core 0.735 hrx 0.714 0.386 htx 0.039 lrx 0.026 ltx 1.034, lane delays 16 12 words
  FIGURE htx_overflow 0 at 8.801 us after the start
  doc_probe: seed 6, phases (ns) core 0.645 hrx 0.541 0.037 htx 0.128 lrx 0.621 ltx 0.216, lane delays 3 16 words
  FIGURE htx_overflow 0 at 17.001 us after the start
  doc_probe: seed 2, phases (ns) core 0.920 hrx 0.943 1.115 htx 0.183 lrx 1.007 ltx 0.432, lane delays 19 3 words
  FIGURE wander 400 ps: htx underflow 1 times, first at 2848.420 ns
  FIGURE wander 400 ps: STICKY 00000200, DESKEW_RESTART port 0 00000 over 10.0 us

The overflow interval is one word of drift, 5,000 words of 1.1294 ns. The first overflow depends on how full the
FIFO sits after its start and on where the full test falls against the core clock, so it spreads over more than one
interval. The wander is a triangle of 10 us on ``htx_clk`` and on ``ltx_clk`` at once, from a random point of it,
and each run lasts one whole wander period after both transmit FIFOs start, so a FIFO can meet a phase change of
twice the amplitude from its start. The line FIFO gave no event at either amplitude.

In the rate runs lane 0 leads by 118 words, so its ring starts 119 entries full and a slow ``ltx_clk`` overruns it
after about eight words of drift. The line FIFO stops the deskew at its stop level, so it neither overflows nor sets
a ``STICKY`` bit. With less skew the ring starts emptier and the overrun comes correspondingly later.

Gate reopen
-----------

The 144 closures were made through the configuration stream, 16 a seed from 15 to 215 ns, each at a random point of
the marker period. On the reopen the port's core logic runs from its frozen state. The line lock still holds its
lock for the three core cycles that the receive FIFO's overflow takes to cross, so the words in its pipeline reach
``gbx_htx_fifo``, whose read side has stayed started, and leave on ``htx_data``. That gives 0 to 2 words, far
fewer than the 4 to 10 that the item text named. After the restart, a marker among the eight words that a receive
FIFO held through the closure can be sighted. Its confirmation then falls past the dropped words and fails, which
costs one marker period. A run of seed 5 with one closure of 10 ns (``tests/doc_probes/run.sh reopen 5
+closures=1 +shortest=15 +verbose``) shows it: the line lock sights a marker among the held words, returns to search
one period later and locks two periods after that, so ``htx_data`` carried traffic again after 3.02 periods. The
documents give the bounds that follow from the lock rules with this extra period, five periods on ``ltx_data`` and
three on ``htx_data``, each plus the pipeline.

Not run
-------

- The rows of the integration notes' Clocks table for a slow or fast ``htx_clk`` were settled by reading the RTL.
  The drift runs show the overflow of a slow ``htx_clk`` but do not count underflows.
- A fast lagging host lane was not run. Its ring starts nearly empty, so it would take some 700 us to overrun.
- Only marker period 256 was simulated. The reopen bounds at the production period follow from the lock rules.
- Only symbol position 0 and bit offset 0 were used, so the aligner's search never took its second candidate set.
- The probes read registers inside the design, so they run in the four-state simulator only, not in the sign-off
  bench.
- ``tests/doc_probes/run.sh none 1`` names no test and fails with ``DOC PROBE FAIL``, as a run that can't finish
  should.
