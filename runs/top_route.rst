Top to GDS and its sign-off runs
================================

The top was placed against the routed port's views and taken through its clock tree, routing and GDS. The mux, the
six gates and their enable registers are fixed at mid-height, just west of the PLL keep-out. Each port gate drives a
buffer beside it and one in the column beside the channel between its pair of ports, joined by length-matched M6 and
M7 wires. The tree builder balances the rest, and a script moves the top's trees onto the ports' register window after
the tree and again after global routing.

The flow's own repair after global routing buffered 4,954 nets into and over the ports for edge rates that no limit
asks for, and its 5,764 buffers crowded the column past what the router could clear. It was turned off, and the hook
repairs timing alone. Mirrored ports could not have both their M4 and M6 pins on the top's tracks, and up to 6,348 pins
had no access point, until the M6 tracks were started at 12 nm. Each macro stack's pin edge was put on an M5 track,
which removed about 200 markers a stack.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Notes
   * - placement
     - -52.3
     - +40
     - ideal clocks
   * - clock tree
     - +106.5
     - +10.7
     - 611 hold buffers
   * - global route
     - +106.5
     - +13.2
     - 39 gcell edges over adjusted capacity, all with free tracks
   * - final, extracted
     - +106.6
     - +13.1
     - 0 markers after reroute, about 15,300 own cells

Clocks at SS from the final parasitics: arrivals at the four port clock pins 176.7, 189.0, 188.5 and 187.1 ps (12.4 ps
spread, 9.7 ps at FF), at the six gates 85.1 to 85.4 ps, worst insertion 433 ps, block skew 93.8 ps over registers.

The first database's whole sign-off run failed grid and IR (the grid was in two parts), routing (about 114 markers),
LVS (15 shorts) and DRC (54 spacing markers at the west stacks), and passed 19 checks, among them structure, macros,
equivalence, rtl, crossings, clocks, sdc, constrained, exceptions, bench, coverage and power. M6 straps along the
channels between the ports joined the grid. The second database was run through the layout checks only:

::

   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  ir           drop/VDD: 2.4639 % (at most 1.5), 17.2 mV at u_ram_7_1.u_macro
   FAIL  slack        output_setup/func/SS: -0.067283 ns, u_port_2/scan_out[0] to scan_out[32]
                      output_setup/shift/SS: -3.2964 ns, core_rst_n to cfg_out_valid
                      hold/shift/FF: -0.001471 ns, cfg_in_data[0] to u_cfg_decoder.in_data[0]
   FAIL  electrical   slew: test_mode_tree_16/A 0.8279 ns (at most 0.32); port_buffers: 3860 ports

DRC was not run on the second database. Every open item stands in signoff/pending with its figure.
