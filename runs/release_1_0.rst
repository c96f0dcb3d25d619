Release 1.0
===========

Release 1.0 is commit 911bfa4. From a fresh clone of that commit, with an empty build folder and an empty HOME,
``make signoff`` synthesized both levels, took each to GDS with its views, ran the whole sign-off of each level and
then the project's own checks. Both levels end in SIGNOFF PASS and every own check passes. The run started at 05:12
and ended at 07:33 on the same machine (8,453 s, ``make signoff`` exit 0). A whole sign-off run of the top on the main
build ran beside it for its first hour and was stopped unfinished once the release's port had passed, and CI ran
beside its last 11 minutes.

The layout is that of ``hold_padding.rst``. The port's database is identical to the one of that record, and the
top's differs only in the names of the clock balance buffers, which carry the time at which they were made, and in
the keep-out's routing blockages, which the release DEF does not list (the database holds them in both). Every
figure that the sign-off command records lies within its 2% of ``signoff.csv``.

Sign-off
--------

::

   SIGNOFF PASS gbx_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS klaipeda_gbx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Excerpts of the port's run::

   PASS  slack        42 of 42 items passed, 550 s
   PASS  drc          3 of 3 items passed, 1287 s
   PASS  lvs          7 of 7 items passed, 525 s
   PASS  mutants      2 of 2 items passed, 2431 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_line_gbps=850.19 synth_cells=33685 die_area_um2=12992 core_area_um2=12504 cell_area_um2=7900.7
     wire_length_um=2.7052e+05 power_mw=19.299 period_ns=1 setup_slack_ns=0.089402 hold_slack_ns=0.006679

Excerpts of the top's run::

   PASS  slack        39 of 39 items passed, 129 s
   PASS  drc          3 of 3 items passed, 1980 s
   PASS  lvs          7 of 7 items passed, 1258 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gbx_port``
     - ``klaipeda_gbx``
   * - setup slack, worst of func and shift (SS)
     - +89.4 ps
     - +83.9 ps
   * - hold slack, worst (FF)
     - +6.7 ps (shift), +9.1 ps (func)
     - +7.1 ps (shift)
   * - placed cells
     - 40,340
     - 18,384 of its own, 141,997 with the port copies
   * - cell area
     - 7,900.7 um2
     - 2,287.1 um2 of its own
   * - workload power
     - 19.3 mW
     - 226.2 mW, of which 213.6 mW in the macros and the four ports
   * - static IR drop, worst rail
     - 0.26% (1.79 mV)
     - 0.94% (6.56 mV)
   * - clock skew at the port registers, clock slew at TT
     - 24.8 ps, 38.9 ps
     - 28.3 ps, 28.6 ps
   * - coverage, lines and branches
     - 98.9%, 97.2%
     - 98.4%, 96.3%
   * - mutants caught, all and control
     - 27 of 30, 16 of 20
     - 26 of 30, 17 of 20
   * - line-side throughput (4 ports)
     -
     - 850.19 Gb/s

Own checks
----------

Every own check passed on the same databases::

   PASS clock_tree_gbx_port 12 figures within limits at SS, closest lrx_clk insertion 226.5 ps of 350
   PASS clock_tree_flat 47 figures within limits at SS, closest core_clk skew block-wide 77.9 ps of 100
   PASS trunk 4.1 ps between partition clock pins at SS
   PASS gate_timing worst hold slack 192.8 ps at FF (u_gate_group_1.u_icg/ENA)
   PASS flat_timing worst hold slack 10.2 ps at FF in func
   PASS utilization_gbx_port 63.2% (7901 of 12504 um2 placeable, starting target 58%)
   PASS utilization_klaipeda_gbx 28.9% (2287 of 7913 um2 placeable, starting target 52%)
   PASS slvt_share_gbx_port 0.0% (0 of 40340 cells)
   PASS slvt_share_klaipeda_gbx 0.0% (0 of 18384 cells)
   PASS standby_power 2.1% (2.361 of 109.989 mW, standard cells at TT)
   PASS scan_shift_gbx_port 16 chains 14044 flops 0 mismatches
   PASS scan_shift_klaipeda_gbx 72 chains 58802 flops 0 mismatches

The clock, trunk and gate figures are in ``trunk_report.rst``. Flat timing across both levels gave setup +84.7 ps
at SS and hold +36.5, +21.9 and +10.2 ps at SS, TT and FF. The utilization script passes on the placed areas,
while the top's start stays at 16.4% against 52% (``floorplan_attempts.rst``, ``signoff/pending``).

The views of both levels were written by the run, and ``make check-views`` in its clone compared the top's views
with flat timing (``views_check.rst``). The latency count (``make latency``) and CI ran on a later commit with the
same design and tests (see the README).

Not run in this release: the own checks' rejection targets (``check-own-checks-reject``, whose standby case takes
about 25 minutes) and the views check's rejection target; each was seen to fail on its bad input when it was
written.

Surviving mutants
-----------------

The default draw leaves these survivors, as the sign-off command names them. The port's control mutant on the line
fields of LOCK_STATUS (101) is now caught, because the interface specification states what those fields read while
the line searches and the bench checks it. The survivors below were not analysed further in this run; they stay as
listed misses. Release 1.1 answers each of them (``mutant_survivors.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Mutant
   * - port
     - all
     - 8: first stage of the hrx overflow synchronizer inverted (``gbx_sync_bit``)
   * - port
     - all
     - 20: ``accept_first`` of a host lane's marker lock stuck at 0 (``gbx_am_lock``)
   * - port
     - all
     - 30: a bit of an aligner symbol select's written constant inverted (``gbx_aligner``)
   * - port
     - control
     - 92: a reset synchronizer's test-mode bypass stuck on (``gbx_reset_sync``)
   * - port
     - control
     - 99: the hrx FIFO's write reset stuck inactive in the entry write (``gbx_hrx_fifo``)
   * - port
     - control
     - 102: one stage of the htx FIFO's read reset hold stuck at 1 (``gbx_reset_hold``)
   * - port
     - control
     - 109: the lrx FIFO's input valid stuck at 1 (``gbx_lrx_fifo``)
   * - top
     - all
     - 1: a marker-lock compare input stuck in port 2 (``gbx_am_lock``)
   * - top
     - all
     - 12: a deskew macro's read enable stuck at 1 (``gbx_dsk_ram``)
   * - top
     - all
     - 15: one stage of port 3's htx read reset hold stuck at 1 (``gbx_reset_hold``)
   * - top
     - all
     - 21: port 3's aligner reset stuck inactive on a symbol select (``gbx_aligner``)
   * - top
     - control
     - 97: port 2's ltx FIFO overflow event condition inverted (``gbx_ltx_fifo``)
   * - top
     - control
     - 103: a carried reset stuck inactive on port 1's symbol mux valid (``gbx_symbol_mux``)
   * - top
     - control
     - 106: the first stage of a carried reset in port 1's htx FIFO stuck at 1 (``gbx_reset_sync``)

Rebuilt at commit 5971db9
-------------------------

In a fresh clone of commit 5971db9, with an empty build folder and an empty HOME, ``make signoff-1.0`` rebuilt
release 1.0's layouts of both levels from its RTL and exited 0 after 8,749 s; a sign-off run of release 1.2 shared
the machine. The sign-off command in use then reports one check fewer per level than at release time::

   SIGNOFF PASS gbx_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS klaipeda_gbx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   OPEN utilization_klaipeda_gbx starting 16.4% (1294.7 of 7912.6 um2 placeable) ... listed as top_start_utilization
   OWN CHECKS OPEN: utilization_klaipeda_gbx (signoff/pending)

Its figures: port 19.299 mW, 7,900.7 um2, setup +89.4 ps, hold +6.7 ps, IR 0.26%; top 226.16 mW, setup +83.9 ps,
hold +7.1 ps, IR 0.94%; both 850.19 Gb/s; the bench's twelve runs 31.6 s (port) and 33.2 s (top). Every other own
check passed: flat hold +10.2 ps at FF, block-wide core_clk skew 77.9 ps, trunk 4.1 ps, gate hold 192.8 ps, standby
2.1%, SLVT 0%, scan shift through 16 and 72 chains with 0 mismatches. The survivors of the mutant draws are the
ones in the table above. The lock reads ``N/A`` in a clone, which has no locked folder beside it.
