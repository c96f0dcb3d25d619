Release 1.4
===========

Release 1.4 mends five faults of release 1.3's RTL (release 1.2's), found by running the top's ports against the
interface specification, and lays both levels out anew with release 1.3's flow, floorplan and spare plan. Its first layout (commit
afc7441) missed flat timing across both levels; its second layout (commit 2a5b93a), the release's, meets it. The RTL
changes stand in ``release_1_4/70_rtl.patch`` and the model's in ``release_1_4/75_model.patch``, applied after
release 1.2's patches; the tests that show each fault stand in ``release_1_4/80_tests.patch``, applied after those,
and the bench's print of the workload's window of sustained traffic in ``release_1_4/85_tests.patch``.

Second layout
-------------

Release 1.4's first layout (commit afc7441, below) missed flat timing across both levels by 125.4 ps, and neither
level's sign-off passed its workload power goal. The second layout changes no RTL, test of function, limit, goal or
sign-off constraint. Its layout constraints launch the idle scan inputs of function mode from a virtual clock
(below, Scan inputs), and the bench prints the window of its sustained traffic, over which both releases' power was
measured on equal traffic (below, Workload power).

Release run
~~~~~~~~~~~

In a fresh clone of commit 2a5b93a with an empty build folder and an empty HOME, ``make signoff SIGNOFF_ARGS=--record``
synthesized and laid out both levels, wrote their views, and ran the whole sign-off of each level with the own checks
and the release's further checks beside them. The clone's final DEFs of both levels were equal, file for file, to the
main build's, made from the same commit's layout scripts and constraints.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - sign-off ``gbx_port_1_4``
     - SIGNOFF OPEN, 25 passed; open: goals (``power_mw`` 19.751 against at most 19.34, listed); +33.6 ps setup,
       +8.8 ps hold, 7,862.1 um2, 0.23% IR drop (1.64 mV)
   * - sign-off ``klaipeda_gbx_1_4``
     - SIGNOFF OPEN, 26 passed; open: goals (``power_mw`` 227.39 against at most 226.3, listed) and levels
       (the port's report reads OPEN); +83.2 ps setup, +8.0 ps hold, 1.22% IR drop on VDD (8.51 mV)
   * - own checks and release checks (``own-checks-1.4``)
     - own checks OPEN on the top's starting utilization alone, as listed; flat timing PASS (setup +45.5 ps at SS,
       hold +10.1 ps at FF), clock tree, trunk (5.2 ps), gate timing (hold +176.0 ps at FF), port utilization
       (58.6%), SLVT share (0%), standby power (2.4%) and scan shift (72 chains, 58,850 flip-flops, 0 mismatches)
       PASS; release checks PASS: latency (11 core cycles), four-state, equivalence, views check and its rejection,
       the own checks' rejections, spares and their rejection, scan exception proof and its rejection

The lock reads ``N/A`` in the clone, which has no locked folder beside it; ``signoff lock`` in the main checkout at
the same commit passed (0 of 12 locked files changed, no pending row off the locked list). The record check was not
judged: the runs wrote the figures that ``runs/signoff.csv`` now holds.

Scan inputs
~~~~~~~~~~~

The first layout's top, read in the layout's own timer with its final constraints, found no path at all from
``scan_in[57]`` or ``scan_in[63]``. Two causes stood together:

- The layout constraints give the scan inputs an input delay against ``scan_clk`` alone, and make ``scan_clk`` and the
  functional clocks logically exclusive, so that function and shift are timed in one session. A chain that starts on
  a SerDes-clocked register of a port is checked at the port's pin against that SerDes clock (the port's timing view
  has a setup arc for every scan input, against the clock of the chain's first register), so no path from a scan
  input to it was timed, and the 720 ps bound of commit afc7441 to the ports' scan pins bound nothing there.
- The input delay counts from ``scan_clk``'s mean arrival at the registers (about 258 ps in the port), so every
  bound from a scan input lost that latency. The top's repair saw the routes into port 3's core-clocked chains 236
  to 275 ps short of their bound, set those ends apart as out of reach, and left them as placed; the port's own
  repair would likewise have seen its scan input paths of about 105 ps at 160 ps over a 230 ps bound.

Both layout constraints now add a virtual clock, ``scan_idle``, with no latency and outside both clock groups. It
launches the scan inputs with the same 4 ns input delay, its hold is a false path, and the function-mode bounds are
set from it: 4,230 ps in the port (230 ps for the port's own scan input buffering), 4,780 ps in the top and 4,720 ps
to the ports' scan pins (720 ps for the top's route). Shift is timed from ``scan_clk`` as before. A first trial that
kept the bounds from the ports, so still losing the latency, met flat timing with +73.8 ps of setup at SS (SS alone was
timed); the bounds from the virtual clock gave +45.5 ps, where the worst path lies inside the ports
(``u_line_lock.wr_valid``), so the figure now follows the port's own layout, and every scan input path keeps at least
187 ps at SS in flat timing. The first layout's record held that the port's view has no arc for such a scan input;
it has one, and the clock groups kept it untimed.

.. list-table::
   :header-rows: 1

   * - Flat timing, function mode
     - setup
     - hold
   * - SS
     - +45.5 ps
     - +27.7 ps
   * - TT
     - +113.8 ps
     - +18.3 ps
   * - FF
     - +108.8 ps
     - +10.1 ps

Workload power
~~~~~~~~~~~~~~

The port's whole-run workload power on this layout is 19.751 mW and the top's 227.39 mW, against caps of 19.34 and
226.3 mW that are release 1.1's figures over the same whole run. The run brings the ports up and then carries 2.5 us
of sustained traffic; release 1.4's deskew starts on the first marker pair, so its bring-up ends 144 ns sooner and
the run holds more traffic in less time.

``make power-compare`` counts the port's power over the window of sustained traffic alone, which the bench now prints
(``FIGURE workload_from_ns``, ``workload_to_ns`` and ``workload_words``), on release 1.3's layout and on release
1.4's, with the same stimulus (seed 1 and the same marker periods). Release 1.3's bench is release 1.2's with the same
print added in a copy of its sources.

.. list-table::
   :header-rows: 1

   * - On the window of sustained traffic
     - release 1.3
     - release 1.4, first layout
     - release 1.4, second layout
   * - window
     - 4,255.9 to 6,799.9 ns
     - 4,111.9 to 6,655.9 ns
     - 4,111.9 to 6,655.9 ns
   * - line words carried
     - 9,012
     - 9,008
     - 9,008
   * - power
     - 22.049 mW
     - 22.122 mW (+0.33%)
     - 22.212 mW (+0.74%)
   * - registers of the lock units (``u_am_lock_*``, ``u_line_lock``, ``u_demux``)
     - 2.987 mW
     - 2.998 mW
     - 2.996 mW
   * - clock buffers
     - 3.101 mW
     - 3.069 mW
     - 3.152 mW

On equal traffic release 1.4 draws 0.3 to 0.7% more than release 1.3, and the two layouts of the same netlist differ
by 0.4% between themselves, mostly in the clock tree and repair buffers. The lock units' registers add about
0.01 mW; the added logic of about 225 cells a port has no names of its own in the netlist and was not priced apart.
Both releases lie near 22 mW on this window, over the cap of 19.34 mW, because the cap was taken over the whole run,
bring-up included; the window therefore does not serve as the goal's workload without a new cap, which is not made.
On the whole run, which the goal keeps, the caps ask for 2.1% less power at the port (19.751 to below 19.34 mW).

``make power-compare-top`` (run whole at commit 6d5e994, 1,916 s, exit 0, with the port runs above again giving the
same figures) counts the top the same way, on release 1.3's and release 1.4's top layouts, with the
port runs above named as the ports' reports. In these runs the sign-off command counts the ports only at what their
Liberty views state, which is no power (its note says so), so each figure holds the top's own cells and the macros
(16 macros at the 3.0 mW that the limits state for each, 48.0 mW): 150.910 mW on release 1.3 and 150.876 mW on
release 1.4 (-0.02%), of which the top's registers 4.564 and 4.552 mW and its clock buffers 2.470 and 2.476 mW. With
the four ports at the port runs' power, the top draws 239.11 mW on release 1.3 and 239.72 mW on release 1.4 on the
window (+0.26%), a sum of two runs rather than one sign-off figure; both lie over the top's cap of 226.3 mW there,
as the port does over its own.

Recovery in the layout was looked for and not found. Leakage is 0.008 mW. The flow already gives all spare slack to
power (``repair_timing -recover_power 100`` after the tree). A trial on the first layout's netlist that set the 386
registers which repair leaves at x2 back to x1 (each keeps over 100 ps of setup slack at its output) saved 0.03 mW of
register power in an estimate from the sign-off run's activity, and added more in clock and repair buffers. The
register clock pins' internal power is flat in clock slew between 20 and 80 ps in the kit's tables, so a sharper
tree would not reduce it.

Where the port's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

By the instance table of the release run's power check (19.751 mW): the registers draw 10.53 mW, the clock buffers
3.07 mW, logic 3.44 mW, repair buffers 1.33 mW, the output buffers 0.99 mW (each output carries the 10 fF load of the
port constraints) and the input buffers 0.31 mW. The 9,600 FIFO entry registers sit behind the RTL's clock gates and
draw 0.24 to 0.41 uW each; a register whose clock runs in every cycle draws about 1.2 uW even when its value never
changes. Of the registers whose clock runs in every cycle, 659 have an enable and changed their value in under 0.5%
of the workload's clock cycles (the activity of the same run): the aligners' symbol and offset selects, shift and
dwell, the marker locks' ``period_last``, the line lock's marker copies and counts and the register file's
``AM_PERIOD`` copies and read data. They draw 0.787 mW together, which is more than the 0.41 mW that the cap asks
for, and only a clock gate ahead of them takes it off.

Trials on release 1.4's second layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trial laid out the port alone from commit 7081a54 in a clone of its own, with one change. The first three were
priced by ``flow/power_estimate.tcl`` with the release run's activity, which gives the released layout's 19.751 mW
exactly; the last two changed the netlist, which that activity no longer fits, and were priced by the sign-off
command's power check (``--only power``) on the trial's own files.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Port power
     - Where it went
   * - r14-p1
     - clock nets at double spacing on M4 to M6, by a non-default rule given before global routing
     - 19.764 mW (estimate)
     - clock buffers unchanged (3.072 mW)
   * - r14-p2
     - placement density 0.80 in place of 0.66
     - 19.811 mW (estimate)
     - repair buffers -0.09 mW, clock buffers and registers +0.16 mW
   * - r14-p3
     - tree leaves aimed at 56 ps of slew in place of 50 ps
     - 19.818 mW (estimate)
     - 638 clock buffers in place of 685, but repair and hold buffers +0.05 mW and clock buffers +0.02 mW
   * - r14-p4
     - synthesis infers clock gates (at least four bits a gate) and the scan stitch gives them ``scan_en`` as test
       enable; sign-off slack, electrical and clock checks passed (setup +27.1 ps, hold +8.8 ps)
     - 20.199 mW
     - 160 gates on 960 bits that load in most cycles (the aligners' ``last_word``, the demux's
       ``previous_data``, the receive FIFOs' read words): those registers -0.06 mW, the gates +0.24 mW, 152 more clock
       buffers +0.69 mW, logic and repair -0.48 mW; none of the 659 idle registers got a gate
   * - r14-p5
     - a change of RTL, as a trial only: clock gates (the RTL's own wrapper) ahead of the aligners' shift and selects
       and the register file's ``AM_PERIOD`` copies, 430 bits behind three gates, their test enables tied low (so the
       trial's chains do not shift those registers)
     - 19.117 mW
     - registers -0.56 mW, clock buffers -0.13 mW, repair buffers +0.10 mW

No layout of release 1.4's RTL that was tried meets the port's cap: the layout settings move the power by under
0.1 mW, and the clock gates that synthesis infers cost more than they save, because the registers that it can gate
load in most cycles. The registers that draw power while idle are gated only by a change of RTL, which this release
does not make. The trial r14-p5 (0.634 mW below the release, 19.117 mW against the cap of 19.34 mW) shows the size of
that change; it was not verified beyond the workload run that its power check made, and its chains miss the gated
registers. At the top, whose figure counts the four ports at the port's own workload power, 0.634 mW a port would
take 227.39 mW to about 224.9 mW against 226.3 mW; the top was not laid out with it. Both goal rows therefore stay in
``signoff/pending`` with this cause.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gbx_port``
     - ``klaipeda_gbx``
   * - setup slack, worst of func and shift
     - +33.6 ps
     - +83.2 ps
   * - hold slack at FF
     - +8.8 ps
     - +8.0 ps
   * - flat timing, setup at SS and hold at FF
     -
     - +45.5 ps, +10.1 ps
   * - core_clk insertion and skew
     - 273.0 ps, 38.2 ps
     - 446.3 ps, 62.5 ps block-wide, 49.3 ps in the top
   * - SerDes clock insertion, worst
     - 291.7 ps (lrx)
     - 323.3 ps (lrx)
   * - trunk arrivals at the partition clock pins
     -
     - 5.2 ps apart at SS
   * - hold buffers (``flow/hold_classes.tcl``)
     - 456: 255 on the deskew read inputs, 107 on scan, 49 on data inputs, 31 on the register bus and configuration
       inputs, 14 other, none on the receive inputs
     - 296: 50 on data inputs, 230 on the macros' write inputs and other, 16 on scan
   * - spare cells
     - 630 (1.59% of 39,514), reach 15.7 and 15.7 um
     - 345 (1.91% of 18,069), reach 37.8 and 38.3 um
   * - workload power
     - 19.751 mW
     - 227.39 mW
   * - static IR drop
     - 0.23% (1.64 mV)
     - 1.22% (8.51 mV, VDD)
   * - mutants caught, all and control
     - 29 of 30, 18 of 20 (survivors 8, 93, 101, as on the first layout)
     - 26 of 30, 17 of 20 (survivors 1, 9, 13, 22, 90, 98, 104, as on the first layout)
   * - standby power
     -
     - 2.4% (2.588 of 109.444 mW)

The port's core_clk skew of 38.2 ps misses the 30 ps aimed at (limit 80 ps), against 33.4 ps on the first layout.


Failed or not checked
~~~~~~~~~~~~~~~~~~~~~

- The port's workload power goal fails (19.751 mW against 19.34 mW) and stands in ``signoff/pending``; the port's
  verdict is SIGNOFF OPEN, not PASS.
- The top's workload power goal fails (227.39 mW against 226.3 mW), listed before the run; the top's verdict is
  SIGNOFF OPEN, and its levels check follows the port's OPEN.
- The top's starting utilization stays open as listed, and the port's core_clk skew (38.2 ps) misses the 30 ps
  aimed at.
- The record check was not judged: the runs wrote the figures that ``runs/signoff.csv`` now holds.
- On equal traffic the top's figure leaves the ports out, and its total with them is a sum of the top's run and four
  times the port's, not one sign-off figure. The added logic cells of the lock units were not priced apart from the
  rest of the port.
- The comparisons with release 1.1 and the metal-only rehearsal were not run, as for the first layout.
- The power trials r14-p1 to r14-p5 ran in clones of their own, which the tree does not keep; each change is described
  above. The first three were priced by estimate only. r14-p4 ran the sign-off command's power, slack, electrical
  and clock checks alone, and r14-p5 its power check alone; r14-p5's change of RTL was checked for equivalence with
  its own netlist, its chains miss the gated registers, and the top was laid out with neither.
- The bench's twelve runs were timed afterwards, on the release run's built benches with no other run on the
  machine: 26.4 s (port) and 27.1 s (top), within 40 s (``runs/ci_time.rst``, Release 1.4's bench).
- The sign-off runs' worst setup and hold paths were not read path by path; of flat timing the worst path was read
  (inside the ports) and the scan input paths' margin.
- The top's static IR drop (1.22% on VDD, at most 1.5% aimed at) peaks on the row along the north edge of the top
  pair of macros (``u_ram_1_0`` and ``u_ram_1_1``, y = 446.3 um, x = 129 to 137 um), where a leaf clock buffer and a
  dozen repeaters sit: 7.3 to 8.5 mV there, read from the release run's voltage table. Why that row drops more than
  release 1.3's worst place (0.88%) was not traced.

First layout: release run
-------------------------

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

First layout
------------

Release 1.4's flow is release 1.3's (``flow/release_1_4.mk``, ``flow/release_1_4/``) with one change of the top's
layout constraints (``constraints/klaipeda_gbx/flow_1_4.sdc``): an idle scan input is bounded at 780 ps on chip
instead of 1,000 ps, to leave room for the port's own scan input buffering, which the port's timing view hides.
A trial of the whole flow on release 1.2's RTL (main build, the same flow) met flat timing with +77.1 ps of setup
at SS, against release 1.3's -10.2 ps. With release 1.4's netlists the scan chains are stitched anew, and three of
port 3's chains now start on SerDes-clocked registers. Their scan input paths came out long (below), and flat timing
misses.

First layout: figures
---------------------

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

First layout: scan inputs
-------------------------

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

First layout: failed or not checked
-----------------------------------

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

