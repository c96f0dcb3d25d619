CI time
=======

At release 1.2, ``.ci/run`` took 1,801 s on an otherwise idle machine, against about 20 minutes aimed at. The
testbench lanes set the time (top 1,799 s, port 1,597 s), and the sign-off runs of release 1.2 gave the bench's
twelve runs as 45 s on the port and 52 to 53 s on the top (``note: the runs took 45 s in all; over 40 s makes gatesim
and mutants slow``), where release 1.1's had taken 37 to 39 s. CI is now centred on release 1.3, whose RTL and bench
are release 1.2's, and it runs the same steps in a different arrangement.

Bench time
----------

The bench of each release was built and run by the sign-off command, one level and release at a time, and each run's
log gives its simulated time and processor time::

   signoff run signoff/gbx_port_1_1.toml --only lock,design,bench -j 2 --out build/ci_time/bench_port_1_1

and the same for ``gbx_port_1_2``, ``klaipeda_gbx_1_1`` and ``klaipeda_gbx_1_2``. The machine was shared with layout
and sign-off runs, with a load of 24 to 30 on 15 cores (``uptime`` before and after each run). Under that load the
bench check took 290 s and 303 s for release 1.1's port and top and 403 s and 428 s for release 1.2's, of which the
runs took 18.1 s and 17.8 s against 25.7 s and 29.9 s (the check's own sum of processor time). Most of each check is
the build: release 1.2's bench gives 97.8 MB of C++ in 72 files against release 1.1's 81.4 MB in 62.

The built benches were then run again with the commands that the sign-off command left beside each log, each test on
each bench in turn: three times at a load of about 22, and twice when the load had fallen under 2 (1.81 at the start,
3.23 at the end, with one other build beside them). The table gives the processor time
of the runs at the low load, the mean of two.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated (us), 1.1 / 1.2
     - Port 1.1 (s)
     - Port 1.2 (s)
     - Top 1.1 (s)
     - Top 1.2 (s)
   * - ``workload``
     - 6.85 / 6.85
     - 1.32
     - 1.70
     - 1.28
     - 1.75
   * - ``standby``
     - 2.14 / 2.14
     - 0.14
     - 0.28
     - 0.14
     - 0.26
   * - ``reset_core``
     - 4.49 / 5.07
     - 0.79
     - 1.53
     - 0.97
     - 1.17
   * - ``reset_serdes``
     - 4.49 / 6.14
     - 0.87
     - 1.51
     - 0.88
     - 1.58
   * - ``skew``
     - 4.42 / 4.42
     - 0.80
     - 1.14
     - 0.81
     - 1.21
   * - ``gate``
     - 5.32 / 5.32
     - 0.93
     - 1.63
     - 1.06
     - 1.22
   * - ``marker_errors+sticky_markers+sticky_reset``
     - 8.42 / 8.42
     - 1.72
     - 2.45
     - 1.65
     - 2.40
   * - ``cfg``
     - 4.25 / 4.25
     - 1.08
     - 1.06
     - 1.07
     - 1.01
   * - ``phases``
     - 7.69 / 7.69
     - 2.06
     - 2.14
     - 1.76
     - 2.31
   * - ``host_order``
     - 3.57 / 3.57
     - 0.82
     - 0.96
     - 0.69
     - 0.82
   * - ``marker_limits``
     - 9.14 / 9.14
     - 2.26
     - 2.58
     - 1.94
     - 2.45
   * - ``positions``
     - 32.84 / 32.84
     - 6.21
     - 8.44
     - 6.44
     - 8.57
   * - all twelve
     - 93.6 / 95.9
     - 19.0
     - 25.4
     - 18.7
     - 24.7

The port's and the top's configurations run the same testbench, so their columns differ only by run-to-run spread,
which reached 0.8 s on a single run at the low load. On a quiet machine the twelve runs of release 1.2 take about
25 s, within the 40 s that the sign-off command asks for. The 45 s to 53 s of the release's sign-off runs, and release
1.1's 37 to 39 s, were taken on a busy machine.

Only ``reset_core`` and ``reset_serdes`` simulate longer, by 0.58 us and 1.66 us, which is about 1 s of processor
time. The rest of the rise is every run becoming about 30% slower per simulated microsecond. Copies of the bench that
were built with one patch alone and run three times at a load of 4 to 6 show where it comes from. The totals are
those of the ten runs whose simulated time is unchanged.

.. list-table::
   :header-rows: 1

   * - Bench and RTL
     - Ten runs (s)
   * - release 1.1 bench, release 1.1 RTL
     - 16.5
   * - release 1.1 bench, release 1.2 RTL (``60_rtl.patch`` alone)
     - 16.8
   * - release 1.2 bench, release 1.1 RTL (``50_tests.patch`` alone)
     - 20.8
   * - release 1.2 bench, release 1.2 RTL
     - 21.9

The RTL patch, with its falling-edge entries and clock inverter cells, adds 0.3 s here and 1.0 s in the reruns at a
load of 22, and the bench patch adds about 4 s. In the bench patch, ``gbx_tb_reset_checks`` stands in every run, not
only in the two reset runs. Further copies, which fail the reset runs and were timed on the other ten against the
same benches, narrow it to the checker's eight idle watchers (``wait (htx_requested[port])`` and ``wait
(inject_requested[port])`` in forever loops). Without them the ten runs took 18.0 s against 21.2 s, while leaving out
the per-edge sampling, the line marker search, the injection mux or every per-edge process, or waiting on an event in
place of the edge counts, changed the total by under 1 s. Verilator builds each ``wait`` condition into a trigger of
its scheduler (416 against release 1.1's 330), and the watchers wait on theirs in every run from its start, while the
checker's other waits are reached only in the reset runs. Release 1.3 keeps release 1.2's bench, so the bench is left
as it is. Starting the watchers only in the reset runs would take about 3 s off the other ten.

Release 1.4's bench
~~~~~~~~~~~~~~~~~~~

Release 1.4's bench (release 1.2's with the patches of ``release_1_4/``) was timed the same way on release 1.4's
release run: the benches that the sign-off command built in the fresh clone of commit 2a5b93a were run again with the
commands beside its logs, each of the twelve runs in turn, twice for each level, on a machine with no other run (load
0.03 before the first and 1.01 after the last). Every run printed ``BENCH PASS``. The table gives the processor time,
the mean of the two.

.. list-table::
   :header-rows: 1

   * - Run
     - Port 1.4 (s)
     - Top 1.4 (s)
   * - ``workload``
     - 1.67
     - 1.75
   * - ``standby``
     - 0.20
     - 0.22
   * - ``reset_core``
     - 1.18
     - 1.27
   * - ``reset_serdes``
     - 1.53
     - 1.68
   * - ``skew``
     - 1.11
     - 1.14
   * - ``gate+idle_markers+gate_flush``
     - 2.24
     - 2.27
   * - ``marker_errors+sticky_markers+sticky_reset``
     - 2.07
     - 2.11
   * - ``cfg``
     - 0.92
     - 0.94
   * - ``phases``
     - 1.96
     - 1.95
   * - ``host_order``
     - 0.78
     - 0.83
   * - ``marker_limits+marker_slips+line_order+period_write``
     - 4.45
     - 4.55
   * - ``positions``
     - 8.29
     - 8.43
   * - all twelve
     - 26.4 (26.2 and 26.6)
     - 27.1 (27.1 and 27.1)

The twelve runs take about 27 s on a quiet machine, within the 40 s that the sign-off command asks for, against
release 1.2's 25.4 s and 24.7 s. Inside the release run, where both levels' sign-off ran side by side, the sign-off
command gave 28.6 s (port) and 28.1 s (top) as the runs' processor time.

Where CI's time goes
--------------------

Each testbench lane was one sign-off run per level with the lock, design, bench, mutant and coverage checks. Inside a
sign-off run every check starts at once and all draw on its ``-j`` cores. A build asks for up to four cores, waits
until one is free and then takes them, so the runs that follow wait for the build ahead of them. Each level builds
its testbench three times (bench, coverage and the mutant model, 97 MB to 115 MB of C++ each), and the builds are
the bulk of the work. The split of 7 and 5 cores between the levels was fixed, so the cores of the flow lane, which
ends after about 11 minutes, and of the port's lane, which ends 200 s before the top's, stood idle.

Change
------

``tests/ci.sh`` now runs each level's checks as two sign-off runs of the release 1.3 configurations, ``--only mutants``
and ``--only lock,design,bench,coverage``, so the mutant model is built beside the bench and coverage builds rather
than behind them. The mutant runs are the longest chain (elaboration, the mutant model's build, the unmutated runs and
then the draw of fifty), so they run at normal priority. The bench, coverage and flow steps run at a nice value 5
higher and take the cores that the mutant runs leave. Each level's two runs take ``-j`` from ``TOP_BENCH_CORES`` and
``PORT_BENCH_CORES`` as before, so together they may ask for more cores than the machine has, and cores that one lane
frees are taken up by the others. No check, test, run or figure line was dropped. CI reports 19 steps where it
reported 17, because each level's checks now end in two results.

The new arrangement was run once, by ``.ci/run`` in a fresh clone of commit 97d8a6f with the two release 1.3
configurations added and an empty HOME, confined to six cores of the shared machine
(``taskset -c 9-14 nice -n 5 .ci/run`` with ``TOP_BENCH_CORES=3 PORT_BENCH_CORES=2``). The load was 0.00 at the start
and 1.62 at the end. During the run it stood between 6 and 16, mostly the run's own processes queued on its six cores.
It ended with ``19 passed, 0 failed`` after 1,332 s, using 7,268 s of user and 151 s of system time, which is 5.6 of
its 6 cores on average. The figures before are those of the release 1.2 run at commit 775029b on the whole idle
machine of 15 cores.

.. list-table::
   :header-rows: 1

   * - Step
     - Before, 15 cores (s)
     - After, 6 cores (s)
   * - whole CI
     - 1,801
     - 1,332
   * - top: bench, coverage (and mutants before)
     - 1,799
     - 1,231
   * - top: mutants
     -
     - 1,291
   * - port: bench, coverage (and mutants before)
     - 1,597
     - 1,331
   * - port: mutants
     -
     - 1,066
   * - flow lane, all its steps
     - 680
     - 548

In the new run the flow lane's steps took ``model`` 9 s, ``lock`` 2 s, ``xcheck`` 2 s, ``latency`` 97 s, ``synth``
18 s, ``equiv`` 42 s, ``early_top`` 89 s, ``place_port`` 45 s, ``equiv_place`` 12 s, the placement, floorplan and
rejection checks 5 s together, and ``early_port`` 227 s. Inside the top's mutant run, elaboration and the mutant
Verilog took 50 s, the mutant model's build 6 minutes, the 24 unmutated runs 30 s and the draw 12 minutes (41
caught, 3 hung, 6 survived, 1 equivalent). Both levels' draws kept the survivors listed for release 1.2 (top 1, 9,
13, 22, 97 and 103, port 8, 92 and 99). In the top's bench run, the bench and coverage builds took about 9.5
minutes each, one after the other on its three cores, and the runs of both checks waited behind them::

   PASS  bench        21 of 21 items passed, 1210 s
   PASS  coverage     3 of 3 items passed, 1230 s
   SIGNOFF PARTIAL klaipeda_gbx_1_3 (not signed off): 4 passed

The two arrangements were also run for the top alone on the same three cores of the machine (``taskset -c 12-14``),
one after the other, with a load of 0.11 and 2.59 at their starts and under 5 during both. The earlier lane was
``signoff run signoff/klaipeda_gbx_1_3.toml --only lock,design,bench,mutants,coverage -j 3``, and the new one the two
runs that ``tests/ci.sh`` now starts for the top, with the bench run at a nice value 5 higher.

.. list-table::
   :header-rows: 1

   * - Top on three cores
     - Earlier lane
     - Two runs
   * - wall time
     - 1,846 s
     - 1,369 s
   * - processor time (user and system)
     - 3,821 s
     - 3,773 s
   * - cores busy on average
     - 2.07
     - 2.76
   * - mutant model's compile starts
     - 13.1 min
     - 1.6 min
   * - mutant draw starts, mutant check ends
     - 19.3 min, 30.7 min
     - 9.5 min, 22.8 min
   * - bench and coverage end
     - 12.7 min, 13.0 min
     - 19.9 min, 20.1 min

In the earlier lane the mutant model's build waited behind the bench and coverage builds, and the draw could start
only after all three. Split, the same work took 26% less time. Every
check passed in both, and both draws kept the six survivors of release 1.2's draw.

What stays over 20 minutes
--------------------------

The measured run took 1,332 s, 22 minutes, on six cores. Its work was 7,419 s of processor time, so six cores can't
finish it in under about 1,240 s, and that run stays over 20 minutes because its cores were busy throughout. On the
machine's 15 cores the same work needs at least 495 s. The longest chain is then the top's mutant run, whose steps
before the draw (elaboration, the mutant model's build and the unmutated runs) can't overlap and took 8 minutes on
six cores. The new arrangement was not run on the whole machine, because CI was run once, so its time there is not
measured.

On the whole machine
--------------------

In a fresh clone of commit cb12abe with an empty HOME, on an otherwise idle machine (load 0.83 at the start),
``.ci/run`` took 829 s and ended with 19 passed, 1 failed. The failure was the placed port's equivalence step, whose
netlist folder did not exist in a clean build; commit 483e971 makes it. In a fresh clone of that commit with an
empty HOME, ``.ci/run`` ended with 20 passed, 0 failed in 818 s.
The lanes took 827 s (top mutants), 589 s (port mutants), 412 s and 402 s (top and port bench and coverage); the flow
lane's longest step was the port's early sign-off at 138 s.

Release 1.4's CI, on its second layout's commit 388ec2a, in a fresh clone with an empty HOME and no other run on the
machine, ended with 20 passed, 0 failed in 948 s: the lanes took 947 s (top mutants), 694 s (port mutants), 538 s and 543 s (top and port bench and coverage), and the flow lane's longest step was the port's early sign-off at 138 s. On commit 2f24048, which changes records
alone, a fresh clone with an empty HOME and no other run on the machine (load 1.85 at the start, from a run stopped
just before) ended with 20 passed, 0 failed in 1,093 s: the lanes took 1,091 s (top mutants), 884 s (port mutants),
661 s and 651 s (top and port bench and coverage), and the flow lane's longest step was the port's early sign-off at
180 s.
On commit 84220cd, which adds the top's equal-traffic comparison outside CI, a fresh clone with an empty HOME and no
other run on the machine (load 0.00 at the start) ended with 20 passed, 0 failed in 1,115 s: the lanes took 1,113 s
(top mutants), 908 s (port mutants), 691 s and 678 s (top and port bench and coverage), and the port's early sign-off
took 198 s.

Failed or not checked
---------------------

- The bench and CI timings of releases 1.1 to 1.3 shared the machine with layout and sign-off runs, and only the
  reruns of the built benches were taken at a load under 2. No whole sign-off bench check was run at a low load.
  Release 1.4's reruns were taken with no other run on the machine.
- The copies of the bench that separate the patches' costs were built only for timing and are not kept. The copies
  without the watchers fail ``reset_core`` and ``reset_serdes``, so they were compared on the other ten runs.
- The whole CI was not run in the earlier arrangement on the same six cores, so the before and after rows of CI differ
  in cores and commit as well as in arrangement. Only the top's checks were compared on equal cores.
- ``.ci/run`` called pip once to install a test package for the empty HOME, as it does in CI.
- The top's draw gave 3, 1 and no hung mutants in its three runs (15, 17 and 95, then 17 alone). A hung mutant is
  stopped on its processor time, which a busy machine stretches, and each of them was caught by a failing run in the
  other draws, so the verdicts are unchanged.
