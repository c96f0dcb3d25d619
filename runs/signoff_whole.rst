Whole sign-off runs
===================

Each level was run through the whole sign-off command, in func and shift at SS, TT and FF, with ``--record``. The
port ran first on its route-4 database, and the top on route-4 and then on route-5 with the port's views of the same
database. The figures below come from the reports of these runs and from the project's own scripts, run on the same
databases.

Port partition
--------------

The first whole run of the port on route-4 (RTL of commit 8bab079, the layout of commit c870ab8) passed 22 checks.
Four checks failed only on pending rows that no longer failed (gate-level simulation, exceptions, levels and the
record). Two stayed open::

   OPEN  rtl          fail registers: 274 of 14180 registers' next states differ from the RTL:
                      u_aligner_0.bit_offset[0], ..., u_aligner_0.match[0][0] and 269 more
   OPEN  mutants      fail control: 65 % (at least 70), 13 of 20 caught

The registers lie in the two aligners and the line lock. Synthesis uses the values that they can reach from reset
(the found column never exceeds the candidate count), so their next states differ when they are compared from
arbitrary matching states, while the equivalence run proves the netlist equal to the RTL from reset. They are listed
under ``[[retimed]]`` in the port's configuration with that reason, and a run of the rtl check alone then passed. The
bench was extended against the surviving mutants (15 of 20 control mutants and 27 of 30 in all are now caught).

The second whole run, on commit c99c62d and the same database, ends::

   SIGNOFF PASS gbx_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Port
   * - setup slack, worst of func and shift at SS
     - +83.1 ps (func alone +110.7 ps)
   * - hold slack at FF
     - +5.6 ps
   * - static IR drop
     - 0.26% (1.82 mV)
   * - power in the workload
     - 21.5 mW
   * - core_clk skew at the port's registers
     - 54.7 ps (sign-off), 29.2 ps (own script, at SS)
   * - coverage, lines and branches
     - 98.9% and 97.2%
   * - mutants, all and control
     - 90% and 75%

Top
---

The top's run on route-4 (commit 1a9bcf5) passed every check of its own, among them IR (0.87%), DRC, LVS, gate-level
simulation with the standby run, port buffers and slack in both modes. Its failures were pending rows that the run
showed to be met, and its levels check stayed open because the port's passing run did not exist yet. The own clock
script then found 128.7 ps of core_clk skew block-wide and 120.4 ps inside the top, because the deskew macros were
clocked 100 ps ahead. Route-5 clocks them 40 ps ahead.

The whole run on route-5 (commit c99c62d) ends::

   SIGNOFF OPEN klaipeda_gbx (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  levels       fail gbx_port: no run of its own has judged this GDS

The levels check reads the port's report when the top's run starts, and the port's second run, which had emptied
its folder, was still going then. Run alone once the port had passed, the levels check passed. A second whole run
of the top on the same database, on commit d1b4451, ends::

   SIGNOFF PASS klaipeda_gbx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure of that run equals the first one's except power, which now counts each port copy at its own run's
21.5 mW (235.7 mW in all, 222.5 mW of it in the macros and the ports). The levels check counts 141,997 cells over
both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, route-5
   * - setup slack at SS, func
     - +74.7 ps
   * - setup slack at SS, shift
     - +4.85 ns
   * - hold slack at FF
     - +11.9 ps
   * - static IR drop
     - 0.88% (6.13 mV)
   * - power in the workload
     - 149.6 mW, of which 136.4 mW in the macros
   * - core_clk skew at the top's registers
     - 48.4 ps (sign-off)
   * - DRC and router markers
     - 0 and 0
   * - coverage, lines and branches
     - 98.4% and 96.3%
   * - mutants, all and control
     - 86.7% and 85%

Own scripts
-----------

``make own-checks`` on route-5 and the port's route-4, every one passing::

   PASS clock_tree_gbx_port 12 figures within limits at SS, closest lrx_clk insertion 226.5 ps of 350
   PASS clock_tree_flat 47 figures within limits at SS, closest lrx_clk_0 insertion 249.4 ps of 350
   PASS trunk 4.4 ps between partition clock pins at SS
   PASS gate_timing worst hold slack 180.0 ps at FF (u_gate_group_0.u_icg/ENA)
   PASS flat_timing worst hold slack 6.3 ps at FF in func
   PASS utilization_gbx_port 68.4% (8554 of 12504 um2 placeable, starting target 58%)
   PASS utilization_klaipeda_gbx 30.9% (2442 of 7913 um2 placeable, starting target 52%)
   PASS slvt_share_gbx_port 0.0% (0 of 47588 cells)
   PASS slvt_share_klaipeda_gbx 0.0% (0 of 20390 cells)
   PASS standby_power 2.0% (2.463 of 121.410 mW, standard cells at TT)
   PASS scan_shift_gbx_port 16 chains 14044 flops 0 mismatches
   PASS scan_shift_klaipeda_gbx 72 chains 58802 flops 0 mismatches

The clock script found 423.9 ps of core_clk insertion, 55.9 ps of skew block-wide, 29.2 ps in each port and 51.7 ps
in the top, macros included. Flat timing across both levels gave setup +74.6, +213.4 and +279.8 ps and hold +33.4,
+18.2 and +6.3 ps at SS, TT and FF. The floorplan check on the placed top fails its starting utilization (16.4% of
7,913 um2 of rows against 52%), which stays open in ``signoff/pending``.

Pictures
--------

``gbx_port_route.png`` and ``klaipeda_gbx_route.png`` beside this record are the routed port (route-4) and top
(route-5), drawn by ``flow/picture.tcl`` from the final DEFs.

Pending list
------------

After these runs ``signoff/pending`` holds only rows of the project's own keys, for targets that the sign-off
command does not judge: the top's starting utilization (16.4% against 52%), the port's cell count (33,685 against
about 27,000), the locked planned sizes that are twice the specification's, and the port's core scan chains of
1,047 flip-flops against the aim of about 1,000.

Surviving mutants
-----------------

The default draw leaves these survivors, which the bench can't reach within the specification:

- port, all: one needs a marker period of 4 words or less (the least supported is 256), one changes a reset value
  of words that the deskew never reads, and one shows only while a synchronizer settles under the core reset;
- port, control: four change reset timing or writes that are overwritten before they are read, and one changes the
  line fields of LOCK_STATUS only while the line searches, which the interface specification leaves open;
- top, all: one needs a period of 5 words or less, one causes macro reads that no output uses, one shortens a reset
  hold by two edges, and one lets a select register skip its reset value;
- top, control: three. A second stall meant to fill the line transmit FIFO to 16 entries reached only 14 and was
  not kept.

Not run
-------

The four-state check and the placed port's equivalence run in CI and were not repeated for these records. Only
the default draw of mutants was judged.
