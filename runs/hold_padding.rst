Hold padding
============

The layout of the last sign-off (port on commit c99c62d, top on commit d1b4451) carried 9,388 hold buffers in the
port, about a fifth of its 47,588 placed cells, and 2,449 in the top. Each class of hold path was read on those
databases (the buffers were traced from their driver to their loads) and fixed at its cause. The layout after the
fixes was built on commit 8732a30.

Causes and fixes
----------------

Scan hops between clock branches
  The chains were ordered by location alone, so 8,596 of the port's hops joined registers of two clock gates and
  saw the skew between their branches in shift. They carried 4,025 of the 4,159 hold buffers on scan inputs, while
  3,586 hops inside one branch carried none. The chains are now ordered by clock gate branch, then by location.

Barred hold cells
  The platform bars every cell of fractional drive, and with it the kit's hold buffers (HB1xp67 to HB4xp67). Hold
  was padded with BUFx2 and BUFx4, about 16 ps a cell at FF. The weak gates are now barred by name and the hold
  buffers left to repair. HB4xp67 gives 34 ps at FF for the area of a BUFx4.

Padding beyond the margin
  The router's hold repair keeps slack in hand at ends that already meet the 10 ps margin. Repaired on global
  routes, the port's receive inputs came out at 50 to 70 ps of hold slack at FF, and the deskew input registers of
  the top at +81 ps with two buffers that they did not need. With the router's option for it, repair pads each end
  to the margin alone. The margin stays at 10 ps.

Receive inputs
  A receive bit is valid from the clock edge at the pin, so its capture register needs hold delay equal to its
  whole insertion, about 220 ps at SS and 140 ps at FF for the line word. Clocking the capture registers 50 ps ahead
  of their domain, which the tree builder takes as skew, did not shorten their own insertion: the builder delayed
  the rest of the domain instead, and the port took 3,779 hold buffers against 3,261 without it, so the lead was
  dropped. The port's clock tree leaves now aim at 50 ps of slew at SS (the clock-pin limit is 60 ps at TT), which
  gave a slightly shallower SerDes tree and 270 fewer hold buffers. This class stays the largest, because the delay
  that it needs is set by the SerDes trees and the input budget, which stay as they are.

Misses after routing
  With pads at the margin alone, routing left one scan hop of the port at -0.4 ps at FF. A scripted stage after
  detailed routing extracts the wires, pads the ends under the margin and routes only the nets of the cells it
  adds (12 in the port, 4 in the top), with no routing marker left.

Results
-------

Counts are of the hold buffers on the final databases, by the class of path they sit on.

.. list-table::
   :header-rows: 1

   * - Class
     - Port before
     - Port after
     - Top before
     - Top after
   * - receive inputs (hrx and lrx words)
     - 4,378
     - 1,760
     - 
     - 
   * - scan hops
     - 4,159
     - 105
     - 96
     - 65
   * - deskew read inputs into the symbol mux
     - 506
     - 253
     - 
     - 
   * - port outputs into the top's deskew input registers
     - 
     - 
     - 1,024
     - 0
   * - deskew macro write inputs
     - 
     - 
     - 1,145
     - 549
   * - other (capture-mode paths into the transmit registers, register bus, synchronizer first stages)
     - 345
     - 109
     - 184
     - 46
   * - total
     - 9,388
     - 2,227
     - 2,449
     - 660

The top's macros keep their 40 ps clock lead. Without it, hold repair on global routes took 3,104 buffers against
2,640 with it (both before the repair to the margin), because the macros' write inputs need 50 ps of hold at every
corner.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Port before
     - Port after
     - Top before
     - Top after
   * - placed cells
     - 47,588
     - 40,340
     - 20,390
     - 18,384
   * - cell area (um2)
     - 8,554.3
     - 7,900.7
     - 2,441.5
     - 2,287.1
   * - hold slack at FF, worst of func and shift (ps)
     - +5.6
     - +6.7
     - +11.9
     - +7.1
   * - setup slack, worst (ps)
     - +83.1
     - +89.4
     - +74.7
     - +83.9
   * - workload power (mW)
     - 21.5
     - 19.3
     - 235.7
     - 226.2

The top's power counts the four port copies at the port run's figure and the sixteen macros at 3 mW each, so
the top's own cells went from 13.2 to 12.5 mW. The port's hold buffers reach 2,227 against the aim of 2,500 and
the top's 660 against 1,000.

The figures after come from the port's whole sign-off run (SIGNOFF PASS, 27 passed) and the top's run of the
placement, size, slack, routing, power, exceptions and constrained checks, both with ``--record`` on the
databases built from commit 8732a30, whose layout inputs equal those of the release commit. The figures before
come from the whole runs recorded in ``signoff_whole.rst``. The hold buffer counts were taken from the final
databases by tracing every cell whose name the repair gives (``hold*``) from its driver to its loads.

Not done: the receive inputs are not moved onto a clock branch of their own (the tree builder offered no such
branch, and a lead only delayed the rest of the domain), and capture-mode paths (test_mode 1, scan_en 0), which
no mode of the specification times, still get hold repair in the layout, where function and shift are timed
together with the test inputs free (about 50 buffers in the port, on the transmit registers).
