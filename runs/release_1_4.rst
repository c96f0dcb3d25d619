Release 1.4
===========

Release 1.4 mends five faults of release 1.3's RTL (release 1.2's), found by running the top's ports against the
interface specification, and lays both levels out anew with release 1.3's flow, floorplan and spare plan. The RTL
changes stand in ``release_1_4/70_rtl.patch`` and the model's in ``release_1_4/75_model.patch``, applied after
release 1.2's patches; the tests that show each fault stand in ``release_1_4/80_tests.patch``, applied after those.

Release run
-----------

In a fresh clone of commit 8e19341 with an empty build folder and an empty HOME, ``make signoff
SIGNOFF_ARGS=--record`` built both levels, wrote their views and ran the port's whole sign-off, which ended in
SIGNOFF OPEN: every check passed but the goals, whose workload power stands in ``signoff/pending`` (below, Workload
power). The top's sign-off in the same run failed one item of slack::

   FAIL  slack        38 of 39 items passed, 305 s
           fail setup/func/SS: -0.091976 ns (at least 0), scan_in[63] to u_port_3/scan_in[15]; 1 of 9638 endpoints miss, by 0.09198 ns in all

The top's layout had not seen that path (below, Layout), so the run was stopped there, with its own checks. Commit
afc7441 bounds the route from each idle scan input to the ports' scan pins in the top's layout constraints. The
clone was pulled to that commit, and ``make views-1.4`` laid out the top again and wrote its views. The port's
layout files were unchanged, so make rebuilt nothing of the port, and its sign-off report stayed. The top's whole
sign-off then ran with ``--record``, and ``own-checks-1.4`` beside it, as ``make signoff`` runs them:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - sign-off ``gbx_port_1_4``, commit 8e19341
     - SIGNOFF OPEN, 25 passed, open: goals (``power_mw`` 19.667 against at most 19.34, listed); 19.5 ps setup,
       9.0 ps hold, 7,867 um2, 0.26% IR drop
   * - sign-off ``klaipeda_gbx_1_4``, commit 8e19341
     - stopped after ``slack`` failed (-92.0 ps, ``scan_in[63]`` into port 3)
   * - sign-off ``klaipeda_gbx_1_4``, commit afc7441, same clone
     - SIGNOFF FAIL, 26 passed; failed: goals (``power_mw`` 227.02 against at most 226.3, with no row in ``signoff/pending`` at the time; listed since); open: levels (the port's report reads OPEN); +32.6 ps setup, +3.1 ps hold, 1.41% IR drop on VDD (9.87 mV, at most 1.5%)
   * - own checks and release checks (``own-checks-1.4``), commit afc7441
     - own checks FAIL on flat timing alone (-125.4 ps, listed); clock tree, trunk (3.0 ps), gate timing, port utilization, SLVT share, standby power (2.4%) and scan shift (72 chains, 58,850 flip-flops, 0 mismatches) PASS, the top's starting utilization OPEN as listed; release checks PASS: latency (11 core cycles), four-state, equivalence, views check and its rejection, the own checks' rejections, spares and their rejection, scan exception proof and its rejection

The main build's layouts of both levels were equal, file for file, to the clone's (final DEF and GDS of each level,
at each of the two commits).


Mends
-----

.. list-table::
   :header-rows: 1

   * - Fault on release 1.3's RTL
     - Cause
     - Mend
   * - a host lane slipped by one symbol, or a line by one or two, keeps its old alignment for good
     - a marker seen one symbol off differs in 2 of its 8 fixed symbols (4 of 16 on the line), which the lock
       tolerates, and only the fixed symbols were judged
     - ``gbx_am_lock`` also judges the four lane symbols (at most 2 wrong), and ``gbx_line_lock`` the eight lane
       symbols in the sighted order (at most 4 wrong), which ``gbx_demux`` passes in the cycle of the judgement
   * - one bit error in the first lane symbol at a line sighting swaps the host lanes for good
     - the lane order came from that one bit and the confirming marker judged only the fixed symbols
     - the confirming marker's lane symbols must match the sighted order, so a wrong order returns to search
   * - an ``AM_PERIOD`` write during a search can stretch a dwell to the 20-bit wrap
     - the dwell ended only on equality with the live period
     - ``gbx_aligner`` also ends a dwell whose count has passed the period, from a flop of its own
   * - a marker written while the deskew is idle is never a start candidate
     - ``gbx_deskew`` forgot a lane's marker whenever it was not armed
     - markers are forgotten only on a restart
   * - a port gate closed while its deskew runs lets one word of the cut segment out after the reopen
     - the one-cycle ``dsk_rd_flush`` came while the port's gated clock was stopped
     - ``dsk_rd_flush`` stays high while the port is not active, and ``gbx_ltx_fifo`` masks underflow events from
       the second edge after its write reset, so the closure's underflow is still reported (``STICKY`` bit 7)

The mends add four flip-flops to each port (one in each aligner, two in the ltx FIFO) and none to the top. The port
synthesizes to 33,626 cells and 6,233.6 um2 against release 1.2's 33,401 cells.

Tests
-----

Five tests were added to the project's testbench and chained onto two of the twelve bench runs, so that the sign-off
bench still has twelve: ``+test=marker_limits+marker_slips+line_order+period_write`` and
``+test=gate+idle_markers+gate_flush``. On release 1.3's RTL with the test patch applied, each fails with the
fault's own symptom, in the simulator and in Verilator, for seeds 1 to 5; on release 1.4's RTL both chained runs
passed for seeds 1 to 6 in the simulator and in the sign-off benches. Lines of the failures on release 1.3's RTL::

   line 1 slipped 2 symbols earlier: still locked at position 12 after three expected markers ... expected the lock lost and regained at position 10
   host lane 0 slipped one symbol: still locked at symbol 8 offset 9 ...
   lrx 0 reset, then one line marker with bit 2 of its first lane symbol inverted: six periods later LOCK_STATUS 00831317, line locked 1 at position 17 swapped 0, expected ... swapped 1
   ... host lane 1 (offset 9, second candidate set) not locked 55618.8 ns after the release, bound 55572.3 ns at 16384
   ltx 0 started on the marker pair of period 9, a period after the pair of period 8
   port 0 gate closed for 124.0 ns: after zeros from the closure, ltx_data carried word 85 of marker period 6 7.3 ns after the reopen, before any new segment

The model takes the same lane-symbol judgement; four model tests (a lane slipped a symbol either way, a line slipped
one and two symbols, a wrong order bit at a sighting) fail on release 1.3's model and pass on release 1.4's.

Weaknesses of the tests: the idle-marker case after an hrx reset runs on port 1 at a marker period of 256, not on
port 0 at 1,000; ``period_write`` checks the lanes of the second candidate set only; ``line_order`` judges the order
six periods after the release, so a wrong order that mends itself sooner would pass; times are judged by register
polls every 10 to 100 ns. The existing ``marker_limits`` and ``gate`` tests now run with the new cases' stream
settings and seeds.

Layout
------

Release 1.4's flow is release 1.3's (``flow/release_1_4.mk``, ``flow/release_1_4/``) with one change of the top's
layout constraints (``constraints/klaipeda_gbx/flow_1_4.sdc``): an idle scan input is bounded at 780 ps on chip
instead of 1,000 ps, to leave room for the port's own scan input buffering, which the port's timing view hides.
A trial of the whole flow on release 1.2's RTL (main build, the same flow) met flat timing with +77.1 ps of setup
at SS, against release 1.3's -10.2 ps. With release 1.4's netlists the scan chains are stitched anew, and three of
port 3's chains now start on SerDes-clocked registers. Their scan input paths came out long (below), and flat timing
misses.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gbx_port``
     - ``klaipeda_gbx``
   * - setup slack, worst of func and shift
     - +19.5 ps
     - +32.6 ps
   * - hold slack at FF
     - +9.0 ps
     - +3.1 ps
   * - flat timing, setup at SS and hold at FF
     -
     - -125.4 ps (listed), +7.4 ps
   * - core_clk insertion and skew
     - 269.9 ps, 33.4 ps
     - 443.5 ps, 63.3 ps block-wide, 54.2 ps in the top
   * - SerDes clock insertion, worst
     - 301.7 ps (lrx)
     - 331.5 ps (lrx)
   * - trunk arrivals at the partition clock pins
     -
     - 3.0 ps apart at SS
   * - hold buffers (``flow/hold_classes.tcl``)
     - 418: 246 on the deskew read inputs, 83 on scan, 52 on data inputs, 29 on the register bus and configuration
       inputs, 8 other, none on the receive inputs
     - 550: 260 on data inputs, 268 on the macros' write inputs and other, 22 on scan
   * - spare cells
     - 630 (1.60% of 39,491), reach 16.4 and 16.2 um
     - 345 (1.90% of 18,149), reach 37.6 and 38.5 um
   * - workload power
     - 19.667 mW
     - 227.02 mW (over 226.3 mW)
   * - static IR drop
     - 0.26% (1.84 mV)
     - 1.41% (9.87 mV, VDD)
   * - mutants caught, all and control
     - 29 of 30, 18 of 20 (survivors 8, 93, 101; ``runs/mutant_survivors.rst``)
     - 26 of 30, 17 of 20 (survivors 1, 9, 13, 22, 90, 98, 104)

The top's first layout at commit 8e19341 had +6.9 ps of setup and +11.2 ps of hold at its final stage, 646 hold
buffers, a block-wide skew of 67.6 ps and flat timing of -269.4 ps at SS (``scan_in[63]`` into port 3's chain 15
through 23 repeaters of 1,025 ps and a hold buffer of 163 ps inside the port).

Scan inputs
-----------

The chains are stitched by location after global placement, so a new netlist gives new chain heads. Three of port
3's chains now start on registers clocked by ``ltx_clk``, ``lrx_clk`` and ``hrx_clk``. On the first top layout,
``report_checks -from [get_ports {scan_in[63]}]`` in the layout's own timer found no path, constrained or not,
because the top's layout constraints bounded the scan inputs only with ``-from`` and the port's view gives such an
input no check of its own. The top's repair therefore left these routes with the buffering that placement gave them,
about 1 ns of BUFx2 repeaters from the north edge to port 3. The sign-off command's top run, which reads the port's
hand-off views, timed ``scan_in[63]`` to the port pin and failed it.

Commit afc7441 adds a bound of 720 ps from ``scan_in`` to the ports' scan pins. With it the path that sign-off had
failed meets, and flat timing moved from -269.4 to -125.4 ps. Two chains of port 3 that start on hrx and lrx
registers still miss in flat timing: ``scan_in[57]`` crosses 22 repeaters of the top (992 ps). Why the bound
did not shorten that route was not traced in this release. The miss stays in ``signoff/pending``. A bound on the
port's own scan input paths in its layout constraints, and repeaters placed by script on the top's scan routes,
would reach it, at the cost of a new layout of both levels.

Failed or not checked
---------------------

- The port's workload power goal fails (19.667 mW against 19.34 mW) and stands in ``signoff/pending``; the port's
  sign-off verdict is SIGNOFF OPEN, not PASS.
- The top's workload power goal fails (227.02 mW against 226.3 mW) for the same cause. Its row in
  ``signoff/pending`` was added after the top's run, which therefore ended in SIGNOFF FAIL, and was not run again.
- The top's static IR drop rose to 1.41% on VDD (9.87 mV at a clock buffer near the north edge) against release
  1.3's 0.88%, within the 1.5% aimed at; its cause was not read.
- Flat timing fails by 125.4 ps at SS (``flat_timing`` in ``signoff/pending``), on the idle scan inputs of port 3.
- The top's starting utilization stays open as listed, and the port's core_clk skew (33.4 ps) misses the 30 ps
  aimed at.
- The record check was not judged: the runs wrote the figures that ``runs/signoff.csv`` now holds.
- The port's sign-off ran at commit 8e19341 and the top's at commit afc7441. Between them only the top's layout
  constraints, the pending list and documents changed; the port's layout files were not rebuilt.
- The comparisons with release 1.1 (``fifo-compare``, ``port-compare``, ``top-compare``) and the metal-only rehearsal
  were not run for release 1.4: release 1.4 changes the function, and the rehearsal stays release 1.3's
  (``make rehearsal-1.3``, last run at commit 371b217).
- The bench's twelve runs were not timed on a quiet machine.
- No workload with the same traffic was run on both releases, so the power of the added lock logic alone is not
  measured.
- The sign-off runs' worst setup and hold paths were not read path by path for this record, but for the top's
  failed scan input path.

