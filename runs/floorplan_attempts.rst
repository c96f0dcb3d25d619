Floorplan attempts for the top
==============================

The top starts at 16.4% of its rows against the specification's 52%. Two further arrangements were derived from
the macro sizes, halos, pin rows, keep-out, port outlines and cell area, and each was taken through floorplan, scan
swap and placement in its own build folder. Neither reaches 52%, so the miss stands, and the difference stays open
in ``signoff/pending``.

The settings and scripts are in ``flow/floorplan_attempts``, and ``make floorplan-attempts`` runs all three with 3
threads (``make -f flow/floorplan_attempts/attempts.mk floorplan-attempts`` where the Makefile does not include it).
The runs used the scripts of commit 1ea450a and copies of the synthesized netlists of both levels, identical to
the main build's (MD5 3fdd7f79 for the port and 343a701f for the top). The first attempt was run again beside the
others from the level's own settings, because the main build's timing log at placement predates its placed
database. The working tree held an uncommitted change to ``flow/scan_stitch.tcl`` (chains ordered by clock
branch) at run time, which all three runs used. Utilization is the figure of ``signoff/checks/utilization.py
--def`` on each DEF: standard-cell area over the rows left after macros with their halos and the PLL keep-out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Arrangement
     - Port (um)
     - Die (um)
     - Die area (um2)
     - Start
     - Placed
     - WNS, TNS at placement (ps)
   * - 1 (current)
     - two stacks of two a band
     - 112.428 x 115.560
     - 148.608 x 471.690
     - 70,096.9
     - 16.4% of 7,913
     - 27.1%
     - -175.0, -1,896.0
   * - 2
     - one stack of four a band, tall ports
     - 78.624 x 165.240
     - 102.654 x 670.410
     - 68,820.3
     - 20.5% of 6,314
     - 36.5%
     - -406.0, -3,447.7
   * - 3
     - two groups of eight against the keep-out
     - 112.428 x 115.560
     - 144.558 x 471.690
     - 68,186.6
     - 21.1% of 6,123
     - 40.7%
     - -378.0, -42,122.4

The frozen areas are 12,992.2 um2 for the port and 70,096.9 um2 for the die, and every attempt keeps within both.
The slacks are at SS with ideal clocks in function mode (``flow/report_place.tcl``). The first attempt does not close
at placement either, and the main flow closes it only after the clock tree and repair (+74.6 ps at sign-off).
Global placement ended with an overflow of 0.098 to 0.099 in each run. The starting figure of each top is 1,295 to
1,296 um2 of cells, and placement adds the 3,840 port buffers, the reset and test trees and the resizer's buffers,
which is why the placed figure is higher. The floorplan check (``tests/check_floorplan.py`` with the level's
settings) passed every row on all three tops but the starting utilization.

Where the rows go
-----------------

52% asks for at most 2,492 um2 of rows for the top's 1,296 um2 of cells. The rows of each starting DEF fall as
follows (um2):

.. list-table::
   :header-rows: 1

   * - Rows
     - Attempt 1
     - Attempt 2
     - Attempt 3
   * - host buffer strip, west of the ports
     - 1,014
     - 1,443
     - 1,014
   * - line buffer strip, east of the macros
     - 788
     - 1,731
     - 743
   * - register rows beside the macros
     - 1,607
     - 2,287
     - 495
   * - rows beside the keep-out
     - 814
     - 644
     - 693
   * - full rows of the column, with no macro
     - 3,689
     - 209
     - 3,179
   * - total
     - 7,913
     - 6,314
     - 6,123

The two buffer strips alone take 1,757 to 3,174 um2, which leaves at most 735 um2 for the column in any of these
outlines. Sixteen macros of 35.76 um with their halos make 572 um of stack, more than the 469.5 um core height of
the frozen die, so a column one stack wide can't hold them, and a column two stacks wide leaves at least 183 um
of its height to rows. A taller die holds one stack, but lengthens both strips by as much.

Attempt 1, the current floorplan
--------------------------------

Each band holds the deskew registers at 52%, two stacks of two macros and the line buffer strip, which asks for a
column of 31.83 um, where 52% alone would ask for 21.63 um. The column is 31.86 um and the top starts at 16.4%, as
the main build's floorplan check recorded. On the main build's placed DEF the script gives 26.9%. The run beside
the attempts repeats 16.4% and ends placement at 27.1%, with its worst path on the scan outputs::

   scan_out[61] (output)   arrival 1174.97   slack -174.97

Its limit is the column's height outside the macros: 3,689 um2 of full rows and 1,607 um2 of register rows.

Attempt 2, tall ports with one stack a band
-------------------------------------------

One stack of four macros is 4 x 33.6 + 3 x 2.16 = 140.88 um. Above the keep-out the column must hold the stacks of
ports 0 and 1 with a halo at the keep-out, two between the stacks, one at the core edge and one 2.16 um snap each,
290.40 um. The keep-out reaches D/16 above the middle of a die D tall, so 7D/16 - 1.08 >= 290.40, D >= 666.24 um,
and a port at least 164.21 um high (``port_floorplan.tcl``). Each stack may then move by up to 20 um off its band
to clear the keep-out and the next stack, as the present stacks of ports 1 and 2 already do. Keeping every stack
inside its own band would take a port of about 190 um and a die of about 70,700 um2, over the frozen area.

The port rounds to 604 rows (4 more than a multiple of 8) and takes the frozen area over that height: a core of
76.464 x 163.080 um and a die of 78.624 x 165.240 um (12,991.8 um2). The margin on the longer perimeter leaves
12,470 um2 of rows, so the port starts at 58.2% and ended placement at 60.7% with +40.6 ps and no negative slack.
The top was placed against the port's abstract written from its placement (``flow/abstract.tcl`` with
``ABSTRACT_SOURCE=3_place``), not from a routed port.

The band is the port's halo, 3.77 um of registers at 52%, one stack with its halos, the line buffer strip and the
margin, a column of 19.71 um. The first floorplan run stopped on the configuration and test pins::

   [ERROR FLW-0910] 217 pins do not fit on M5 of the north edge from 84.94399999999999 to 100.654

The 217 north pins take one M5 track in two, 21.0 um, and the column offers 15.7 um between its corners. They now
run on west over port 0's north margin where the column is too narrow, here 3.3 um of it. Held to the column, the
pins would ask for a column of 25.0 um and a die of about 72,400 um2, again over the frozen area.

The limit is the die's height. The strips grow with it to 3,174 um2, more than the whole 52% budget, and the
configuration decoder, which reaches every port's register bus, is spread over 670 um. Its worst path runs through
ten slew buffers::

   u_cfg_decoder.in_data[8]$_DFF_P_ -> u_cfg_decoder.ready$_DFF_P_/D   arrival 1312.80   slack -406.01

Attempt 3, two groups against the keep-out
------------------------------------------

The macros keep the clock structure's two groups, ports 0 and 1 north of the keep-out and ports 2 and 3 south of
it, each two macros wide and four high, with the ports nearer the middle on the levels next to the keep-out. The
group gates sit at the root beside the keep-out, so the groups' trunks are short. The band is the port's halo, a
register channel one SDFHx1 wide (1.35 um), two stacks with their halos, the line buffer strip and the margin, a
column of 27.81 um against 31.86 um. The register channel keeps a row beside the ports' east pins for the trunks'
channel buffers, which stand at the column's west end beside each channel between two ports.

The rows beyond the groups (north of the north group, south of the south group and beside the keep-out) stay, and
they are 3,872 um2. The deskew registers of ports 1 and 2 are pushed there, away from their pins and macros, and
the repair buffers more of their paths: 2,493 um2 of cells after placement against 2,142 um2 for the first attempt,
and a TNS of -42.1 ns. The worst path is port 2's fill count, through seven buffers for wire length and slew::

   u_deskew_2.in_valid[1]$_DFF_P_ -> u_deskew_2.fill[8]$_DFFE_PP_/D   arrival 1305.36   slack -378.03
   scan_out[52] (output)                                               slack -258.77

The limit is the column's free height, about 183 um two stacks wide, which no arrangement of sixteen macros in a
column of the frozen height covers.

Not checked
-----------

- Clock tree, routing and sign-off were not run on either attempt, so routability is unchecked. The pin edge of
  attempt 3's west stack stands 2.16 um from the ports' east pins, and attempt 2 routes 3.3 um of north pins
  through port 0's 1.08 um top margin. Both would need checking at global routing.
- Attempt 2's port was placed only: its clock tree, routing, equivalence and views for the new shape were not made,
  and the top's timing there comes from an abstract at placement with ideal clocks.
- An earlier run of attempt 3 with the same settings, before a comment was added to ``top_floorplan.tcl``, came to
  21.2% at the start, 41.1% placed and -303.7 ps (TNS -9,672.7 ps). Three later runs repeat the figures in the
  table exactly. In those the floorplan stage's timing repair found no setup violation, where it resized 330 cells
  in attempt 1. The cause of the earlier figures was not found, and it does not change the outcome.

Pictures
--------

The placed tops, drawn by ``flow/floorplan_attempts/picture.tcl`` from each ``3_place.def``:
``floorplan_attempt_1.png``, ``floorplan_attempt_2.png`` and ``floorplan_attempt_3.png``.
