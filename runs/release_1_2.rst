Release 1.2
===========

Release 1.2 has release 1.1's function and takes the hold padding off the port's receive inputs at its cause. A
receive word may change at the clock edge at the pin, and the hrx entries and the lrx pin register captured it on
the same edge, behind the SerDes tree and the entry clock gates, so each bit needed its whole insertion as hold
delay: 1,760 of the port's 2,231 hold buffers. Release 1.2 captures the words on the falling edge instead
(specification, Receive capture), half a period after the word has settled. Both levels are laid out anew from the
RTL on release 1.0's floorplan, with hold repair that times only the signed-off modes.

The runs below were made on the main build of commit 202ba4a, whose design, tests and layout scripts are
those of the release: the whole sign-off run of each level (``signoff run ... --record -j 6``) and the project's own
checks with release 1.2's further checks (``make own-checks-1.2``) on the same databases. The top's run reached
power and IR drop before the port's run had written its report, which they read, so those two checks and the goals
were run again once it had (``--only power,ir,goals,record --record``). A clean clone of commit 202ba4a, with an empty
build folder and an empty HOME, ran ``make signoff``: its layouts and views are compared below. Its port run ended
in ``SIGNOFF FAIL gbx_port_1_2 (not signed off): 25 passed; failed: goals, record``, with the same ``power_mw:
20.076 (at most 19.34)`` and ``runs/signoff.csv has no row for gbx_port_1_2``, because the rows were committed
after that commit. Its top run was stopped unfinished when the session ended.

Release 1.2 is not signed off. Both levels pass every sign-off check except their power goals, and the own checks
pass except flat timing and the top's starting utilization:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - sign-off ``gbx_port_1_2``
     - SIGNOFF FAIL, 26 passed; failed: goals (``power_mw: 20.076 (at most 19.34)``)
   * - sign-off ``klaipeda_gbx_1_2``
     - SIGNOFF FAIL, 25 passed; power, IR drop and levels could not read the port's report. Run again once the port's run had written it: power and IR drop PASS, goals FAIL (``power_mw: 228.58 (at most 226.3)``), levels FAIL (the port's report says FAIL)
   * - own checks on release 1.2's databases
     - flat timing FAIL (``worst setup slack -64.8 ps at SS in func``), top utilization OPEN, the rest PASS
   * - ``make latency-1.2``, ``xcheck-1.2``, ``check-views-1.2``, ``check-views-reject-1.2``,
       ``check-own-checks-reject``
     - PASS each

Review
------

The plan of the change was reviewed against the requirements before the RTL changed (design review, Release 1.2
receive clocking, rows C1 to C8). Four findings changed the work:

- C2: the plan started the lrx write side on its reset release, which moved every line word one ``lrx_clk`` edge
  sooner. Release 1.1's bench caught it: its line clears around a bad marker found no bit kept
  (``BENCH FAIL at 7746.626 ns: line markers: clears around a bad marker kept its bit up to -1000 edges after the
  capture and cleared it from 3``). A rising-edge word register behind the falling-edge pin register now keeps every
  edge of release 1.1.
- C3: the kit's scan flip-flop checks hold at its data input whatever scan_en holds, so sign-off's shift mode times
  the capture-mode paths. Release 1.2's shift constraints leave the scan flip-flops' data inputs out, with the cell's
  function as the reason (its next state is SI whenever SE is 1), and the layout's constraints leave the same paths
  out of hold repair.
- C4 and C6: scan_en and the scan outputs of chains that start on falling-edge registers. The layout times scan_en
  at 4 ns against every scan-enable pin (+203 ps at SS at the clock tree stage), and every chain ends on a rising-edge
  register.
- C8: the half-cycle paths need the receive clocks' duty cycle, now bounded at 45% to 55% in the integration notes.

The remedy not taken, a shallow clock branch of its own for the capture registers, was not laid out. The SerDes
skew limit of 80 ps bounds how far such a branch can lead its domain, so each bit would keep at least the branch's
own insertion as hold delay (about 140 ps at FF today), and release 1.0's attempt at a 50 ps lead made the tree
builder delay the rest of the domain instead (``hold_padding.rst``).

Layout
------

Three layout faults were found by sign-off runs of the working build and fixed before the release run:

- A chain that starts on a falling-edge register gets no hold buffer at its scan input, and repair then took the
  flow's port buffer out of that path (``fail port_buffers: 1 ports meet logic with no buffer or pad between:
  scan_in[12]``). Each scan input now has a buffer of its own, kept from repair.
- At the falling-edge capture the receive words are setup paths, and repair took out the port buffers of some
  inputs, while the flow's port buffering skipped three lrx pins (``hrx_rst_n_0, lrx_data[37], lrx_data[66],
  lrx_data[67]``, and at the top ``cfg_in_valid``). A placement hook now buffers every input and keeps the port
  buffers from repair.
- Kept along whole port nets at the top, the repair could not fix the rebuffered scan outputs, which missed their
  1 ns bound by 136 ps at the flow's timing. The top keeps only the first buffer of each input.

The ports, macros, clock gates and core clock trunk buffers of the top stand where release 1.0 placed them (36
instances compared in the final DEFs; only the clock mux's select inverter moved), both outlines are release 1.0's,
and the LEF pins of both levels are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timing on the final database)
     - Port
     - Top
   * - setup slack at SS, function
     - +89.7 ps
     - +34.8 ps
   * - hold slack at FF, function
     - +10.2 ps
     - +11.5 ps
   * - routing markers after detailed routing
     - 0
     - 0
   * - starting utilization, outline
     - 57.9%, release 1.0's 112.428 x 115.560 um
     - 16.4%, release 1.0's 148.608 x 471.690 um
   * - core_clk block skew at SS (trunk report)
     -
     - 78.0 ps over the registers, 79.5 ps with the macros

The half-cycle paths, read on the port's final database at SS with the flow's constraints: the worst receive word
into an hrx entry has +179.6 ps of setup and into the lrx pin register +234.2 ps, the worst hrx entry enable +89.7
ps, and the lrx pin register into the word register +207.9 ps. All hold the 56.5 ps that a duty cycle of 45% takes.
The receive words' hold slack at FF is at least +415.8 ps.

.. image:: gbx_port_route_1_2.png
   :alt: release 1.2's routed port

.. image:: klaipeda_gbx_route_1_2.png
   :alt: release 1.2's routed top

Both pictures are drawn from the final DEFs by ``flow/picture.tcl`` and scaled down by ``make pictures-1.2``.

Two builds
----------

The clean clone rebuilt every layout of release 1.2 from an empty build folder. Its synthesized netlists, final
databases, DEFs, netlists, GDS files, abstracts and all 24 hand-off views of both levels are byte for byte those of
the main build, but one: the top's final DEF in the clone lacks the keep-out's five routing blockages. The flow's
final stage writes that DEF without them, and the rule that writes it again from the database ran in the main build
only, because ``make final-klaipeda_gbx-1.2`` asks for the DEF and ``make signoff`` does not. The final stage's own
rule now writes the DEF, so every target gets the same one. The hand-off DEF, written from the database, was equal in
both builds. Before the GDS dates were cleared, two builds of the same layout differed in those bytes alone.

Reset behaviour and tests
-------------------------

The interface specification now states the first word taken after a reset of each domain alone, the edges at which
the host and line transmit FIFOs start, and the words that a full htx FIFO takes and drops with its clock stopped
across an htx release (Clocks and resets, First word after a reset). The figures hold for releases 1.1 and 1.2,
because release 1.2 keeps every edge of 1.1. Release 1.2's bench patch (``release_1_2/50_tests.patch``) checks them
in the traffic of ``reset_serdes`` and ``reset_core``, an access in the first cycle after each reset included. A
copy of the RTL whose FIFO sides leave reset one edge early failed each new check with its own message. On release
1.0's draw the checks catch the four survivors that lacked a sentence (port 102 and 109, top 15 and 106), and the
port catches 28 of 30 and 18 of 20 in control, the top 27 of 30 and 18 of 20 (``mutant_survivors.rst``).

Bench time
----------

The sign-off command gave the twelve runs' total as 46 s in the port's run and 53 s in the top's, against its 40 s
(``note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow``). Both runs shared the machine with
the other level's run, a clean build and helper runs, about 15 busy cores; the same bench without the new checks had
taken 37.0 s in a helper run on a loaded machine, and the new checks add about 3 us of simulated time. The
positions run alone took between 12.7 and 19.1 s across runs. No unloaded timing was taken, so the total stays
listed over 40 s.

Hold buffers by class
---------------------

Counted by ``flow/hold_classes.tcl`` on the final databases, which follows each buffer that hold repair adds
(``hold*``) through buffers to its port or logic driver and down to its loads. The data class holds paths of
function mode into data inputs; in release 1.1 it also held the capture-mode paths into the transmit registers,
which release 1.2 leaves out.

.. list-table::
   :header-rows: 1

   * - Class
     - Port, release 1.1
     - Port, release 1.2
     - Top, release 1.1
     - Top, release 1.2
   * - receive inputs (hrx and lrx words)
     - 1,760
     - 0
     -
     -
   * - deskew read inputs into the symbol mux
     - 253
     - 265
     -
     -
   * - scan hops and scan inputs
     - 109
     - 112
     - 65
     - 84
   * - register bus and configuration inputs
     - 32
     - 31
     - 45
     - 30
   * - data inputs of other registers (function mode; in release 1.1 also capture mode)
     - 71
     - 19
     - 1
     - 0
   * - deskew macro write inputs and other
     - 6
     - 1
     - 549
     - 705
   * - total
     - 2,231
     - 428
     - 660
     - 819

The port's receive inputs take no hold buffer and its total falls to 428, within the aims of at most 100 and at most
600. No buffer is added for capture mode, because the layout's constraints leave those paths out of repair; the 19
left on data inputs sit on function-mode paths. The top takes 159 more than release 1.1's top, nearly all on the
deskew macros' write inputs. Its clock tree was built anew against the new port views; the paths behind the added
buffers were not traced. The top has no hold-buffer target.

Before and after
----------------

Release 1.1's figures are those of its release run (``release_1_1.rst``). Setup is at SS and hold at FF, the worst
of func and shift.

.. list-table::
   :header-rows: 1

   * - Figure
     - Port 1.1
     - Port 1.2
     - Top 1.1
     - Top 1.2
   * - placed cells
     - 40,607
     - 39,024
     - 18,384
     - 18,070
   * - cell area (um2)
     - 7,924.2
     - 7,856.5
     - 2,287.1
     - 2,238.4
   * - workload power (mW, TT)
     - 19.34
     - 20.08
     - 226.3
     - 228.58
   * - setup slack
     - +90.7 ps
     - +96.8 ps
     - +83.9 ps
     - +31.0 ps
   * - hold slack
     - +6.9 ps
     - +8.8 ps
     - +7.1 ps
     - +10.6 ps
   * - static IR drop
     - 0.24%
     - 0.34%
     - 0.94%
     - 1.04% (7.28 mV)
   * - flat hold across both levels at FF
     - 
     - 
     - +8.9 ps
     - +10.3 ps
   * - flat setup across both levels at SS
     - 
     - 
     - +84.7 ps
     - -64.8 ps
   * - core_clk insertion, block-wide
     - 
     - 
     - 452.1 ps
     - 446.2 ps
   * - core_clk skew, block-wide and in a port
     - 20.0 ps
     - 25.1 ps
     - 77.9 ps
     - 82.0 ps
   * - trunk arrivals at the port clock pins
     - 
     - 
     - 4.1 ps
     - 5.5 ps
   * - SerDes insertion and skew, worst
     - 
     - 
     - 249.5 ps, 8.6 ps
     - 290.0 ps, 14.3 ps
   * - standby over workload, standard cells at TT
     - 
     - 
     - 2.1%
     - 2.1% (2.365 of 111.969 mW)

Power
-----

The port's workload power rose by 0.73 mW. Summed from the sign-off power run's table of instances
(``build/signoff/<config>/power/instances.tsv``) by kind of cell:

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.1 (mW)
     - Release 1.2 (mW)
     - Change
   * - registers
     - 10.24 (14,194)
     - 10.72 (14,434)
     - +0.48
   * - clock buffers and inverters
     - 2.99 (561)
     - 3.43 (861)
     - +0.44
   * - hold buffers
     - 0.44 (2,231)
     - 0.05 (439)
     - -0.40
   * - input port buffers
     - 0.20
     - 0.43
     - +0.23
   * - output port buffers, other buffers, logic, clock gates
     - 5.48
     - 5.46
     - -0.02
   * - total
     - 19.34
     - 20.08
     - +0.73

The hold buffers drew less than the change costs. The registers' rise comes with the lrx FIFO's 240 added pin
registers. The flow cloned the lrx inverter once
for each of the 240 pin registers and each hrx inverter once for each entry gate, so the inverted branches are built
of 256 inverters beside their loads. The placement hook keeps the port buffers at the sizes that placement gave them,
and the hrx input buffers, which each drive the eight entries of their bit, stand at BUFx6f in the low threshold.

Three changes are open for a next layout, none of them made here: write the lrx entries on the falling edge as the
hrx entries are, which needs no added register, keep each clock inverter whole so that the tree builder buffers
below it, and give the port buffers regular-threshold cells before they are kept from repair.

Worst paths
-----------

Read in the sign-off runs' timing reports of the main build (``build/signoff/<config>/timing/<mode>/<corner>``):

.. list-table::
   :header-rows: 1

   * - Level and check
     - Slack
     - Path
   * - port, setup, func at SS
     - +96.8 ps
     - ``u_hrx_fifo_1.write_gray[0]`` to the enable of ``u_hrx_fifo_1.g_entry[5].u_entry_gate``: the new half-cycle
       path from the rising-edge pointer to the entry gate on the inverted clock
   * - port, hold, func at FF
     - +8.8 ps
     - ``dsk_rd_flush`` (input, 0 ps after the edge) to ``u_ltx_fifo.flush_stretch[0]``
   * - port, hold, shift at FF
     - +9.3 ps
     - the scan hop ``u_am_lock_0.lock_flag`` to ``u_am_lock_0.next_index[2]``
   * - top, setup, func at SS
     - +31.0 ps
     - ``u_port_3``'s ``scan_out`` through the column to ``scan_out[48]``, the 1 ns bound of an idle scan output
   * - top, hold, func and shift at FF
     - +10.6 ps
     - ``u_deskew_3.in_data[237]`` to the write data of macro ``u_ram_7_1``

The port's worst setup is now the entry enable of an hrx FIFO, which has half a period.

Report lines
------------

From the port's sign-off run::

   PASS  slack        42 of 42 items passed, 960 s
   PASS  electrical   13 of 13 items passed, 957 s
   PASS  clocks       25 of 25 items passed, 2835 s
   PASS  bench        21 of 21 items passed, 4420 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 6169 s
   FAIL  goals        2 of 3 items passed, 0 s
           fail power_mw: 20.076 (at most 19.34)
   SIGNOFF FAIL gbx_port_1_2 (not signed off): 26 passed; failed: goals; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

From the top's sign-off run and its second run of power, IR drop, levels and goals::

   PASS  slack        39 of 39 items passed, 179 s
   PASS  electrical   13 of 13 items passed, 179 s
   PASS  bench        36 of 36 items passed, 2739 s
           note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 4635 s
   SIGNOFF FAIL klaipeda_gbx_1_2 (not signed off): 25 passed; failed: power, ir, levels, goals
   PASS  power        23 of 23 items passed, 537 s
   PASS  ir           2 of 2 items passed, 606 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail gbx_port: build/signoff/gbx_port_1_2/report.json says FAIL
   FAIL  goals        0 of 3 items passed, 0 s
           fail power_mw: 228.58 (at most 226.3)

The other two goals of the second run (throughput and die area) are figures that a run of power alone does not
measure; the whole run measured and passed them.

From the own checks on release 1.2's databases::

   PASS clock_tree_gbx_port 12 figures within limits at SS, closest lrx_clk insertion 261.0 ps of 350
   PASS clock_tree_flat 47 figures within limits at SS, closest lrx_clk_1 insertion 290.0 ps of 350
   PASS trunk 5.5 ps between partition clock pins at SS
   PASS gate_timing worst hold slack 185.4 ps at FF (u_gate_group_0.u_icg/ENA)
   FAIL flat_timing worst setup slack -64.8 ps at SS in func 0 ps
   PASS utilization_gbx_port starting 58.1% (7260.9 of 12504.4 um2 placeable)
   OPEN utilization_klaipeda_gbx starting 16.4% (1294.7 of 7912.6 um2 placeable), listed as top_start_utilization
   PASS slvt_share_gbx_port 0.0% (0 of 39024 cells)
   PASS slvt_share_klaipeda_gbx 0.0% (0 of 18070 cells)
   PASS standby_power 2.1% (2.365 of 111.969 mW, standard cells at TT)
   PASS scan_shift_gbx_port 16 chains 14292 flops 0 mismatches
   PASS scan_shift_klaipeda_gbx 72 chains 59794 flops 0 mismatches
   PASS latency-1.2
   PASS xcheck-1.2
   PASS check-views-1.2
   PASS check-views-reject-1.2
   PASS check-own-checks-reject

The standby script failed first in that run (``no activity the bench did not build``), because its own cell models
lacked the inverter that the receive clocks now pass. The line above is from ``make check-standby-power`` run again
on the same databases once the model was added.

The flat miss, from ``build/checks_release_1_2/flat_timing/SS.log``::

   u_port_3/u_lrx_fifo.g_entry[3].word[109]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  987.91 1052.71  -64.80 (VIOLATED)

It runs from ``scan_in[62]`` through 17 buffers of the top (866.6 ps) to port 3's pin, then through the port's new
scan input buffer beside the chain's first register (74.5 ps) and two shift hold buffers (111.5 ps). Each level's
own run passes its share of the bound.

Failed or not checked
---------------------

- The power goals of both levels are missed (see Power), so release 1.2 is not signed off. Both stand in
  ``signoff/pending``.
- Flat timing misses the 1 ns bound of an idle scan input by 64.8 ps at SS; listed in ``signoff/pending``. Placing
  the scan input buffer beside its pin was not tried.
- The bench's twelve runs took 46 s and 53 s together, over 40 s, while the machine was shared (about 15 busy cores).
  No unloaded timing of the twelve runs was taken.
- The clean clone's sign-off of the top did not end within the session, and its port run failed the record check
  for want of rows at its commit. Its layouts and views were compared with the main build's and are equal but for
  the top's final DEF, which lacked the keep-out's routing blockages because
  ``make signoff`` never asked for the DEF's own rule. The rule is now part of the final stage.
- Releases 1.0 and 1.1 were rebuilt once, in the main build, with the GDS dates cleared and the DEF rule of the
  time. Against release 1.1's clean clone (built with the old rules), 97 of their 98 final and view files are equal,
  each GDS once its dates are cleared; the one that differs is release 1.0's top final DEF, whose routing blockages
  the old rules left out. No second build with the final rules was made.
- ``make signoff-1.0`` and ``make signoff-1.1`` were not run in this session. Their layouts and views were rebuilt
  (``make route-1.1 views-1.0 views-1.1``) with the new final-stage rules of the time, and their configurations are
  unchanged.
- ``.ci/run`` on commit 9f474a6 in a fresh clone with an empty HOME passed (17 passed, 0 failed) but took 1,959 s,
  over the 20 minutes aimed at, while the clean clone's sign-off shared the machine. No run on an idle machine was
  made.
- The shallow-branch remedy was not laid out.
- Release 1.2's own mutant draw on the top was run in the top's sign-off run; the survivors of both draws are
  listed in ``mutant_survivors.rst``.
