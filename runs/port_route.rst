Port to GDS and its first sign-off run
======================================

The port was taken from placement through the clock tree, routing, fill and GDS twice on the first netlist, once with
RVT clock buffers (run 1) and once with LVT ones (run 2). Run 2 took the core clock's insertion at SS from 239-311 ps
to 184-240 ps and left the receive inputs less hold to pad. Both routed with no overflow and no DRC marker.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Run 1
     - Run 2
   * - clock tree
     - WNS / TNS (ps)
     - +105.1 / 0
     - +102.7 / 0
   * - global route
     - overflow, WNS / hold (ps)
     - 0, +88.9 / +10.1
     - 0, +111.3 / +10.0
   * - detailed route
     - DRC markers
     - 0
     - 0
   * - final, extracted
     - WNS / TNS / hold (ps)
     - +101.6 / 0 / +5.4
     - +127.7 / 0 / +7.0
   * - final
     - hold buffers
     - 12,106
     - 9,804

About 5,000 hold buffers pad the receive inputs, whose budgets count from the clock pin against 100 to 140 ps of
capture insertion at FF, and about 2,800 sit on the ltx FIFO's scan paths.

The sign-off command's whole run of run 2 (70 minutes) passed placement, size, grid, routing, DRC, LVS, parasitics,
electrical, corners, slack (42 of 42), clocks, constrained, sdc, power, IR and equivalence. Excerpts:

::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  structure    fail unread_input: 28 unread inputs ... dsk_rd_data_0[120] ...
   FAIL  crossings    fail other/core_rst_n#2: htx_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  rtl          fail registers: 274 of 14180 registers' next states differ from the RTL
   FAIL  gatesim      BENCH FAIL at 0.050 ns: cfg_in_ready did not fall at once with the core reset
   FAIL  mutants      fail all: 83.333 % ... fail control: 60 % (at least 70)

Figures of that run: setup slack +116 ps, hold +6.5 ps at FF, clock_skew_ns 0.068, port skew 7.5 ps, clock slew at
TT 29 ps, IR drop 0.29%, power 21.3 mW, 47,745 placed cells.

The unread inputs were the returned tag bits, now removed from the port's interface, and the upper 12 bits of the
register bus, now listed with their reason. The crossing entry was narrowed. The register differences come from a
netlist older than the path fixes. The gate-level failures were the bench's: a reset that starts low has no falling
edge, so the synchronizers of a random start state wait for a clock, and the bench judged response words before the
reset had acted. The bench was mended and cfg_out_valid is now held low during reset.

The port was then rebuilt from the current RTL (33,685 cells): placement WNS +68.9 ps, global route 0 overflow and
+109.5 ps, 0 DRC markers, final +106.7 ps and hold +6.3 ps, core_clk at SS 183 to 245 ps. This database has not been
through a whole sign-off run.
