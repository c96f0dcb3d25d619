Top with port buffers and a denser grid
=======================================

The second top database missed sign-off on static IR drop (2.46% on VDD and 2.55% on VSS against the top's 1.5%),
on 3,860 host and line ports with no buffer, on 0.83 ns of slew at two test_mode repeaters, and on three timing
items. These runs changed the floorplan, the grid and the trees, and each was judged at global and detailed
routing before the next.

Drop at the macro stacks
------------------------

The sign-off's current file showed the drop on the way into the macros. Each deskew macro draws about 12 mA (its
3 mW and its switching), and every M6 to M7 crossing over a stack carried 4.8 mA::

   M6,133.0600,47.6640,M7,133.3520,47.4710,4.835e-03
   M6,133.0600,36.8640,M7,133.3520,36.5910,4.824e-03

The path from M7 runs through a V6 array, along an M6 strap of 0.288 um and through V5 arrays into the M5 straps
over the macro. The M7 straps went to half the pitch (5.4 um), which doubles the crossings and halves the M6 run,
and the M6 straps to 0.416 um and the macro grid's M5 straps to 0.216 um, which add cuts to each via.

Port buffers
------------

Each host and line port now has a buffer of its own, made by the placement hook. The host buffers stand in a
3.24 um strip of rows west of the port stack. Placed freely, the line buffers gathered at the ports' east pins,
where the vias down to them and the grid's M6 straps left the router over 300 markers. They now stand in a strip of
the same width at the east edge, beside their pins, and both strips are held by planned places after global
placement.

Routing runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Router markers
     - Outcome
   * - route-3a
     - M6 and M7 at 5.4 um, line buffers in the column
     - 226 edges over adjusted capacity
     - 1,307 after four rounds
     - stopped; 435 markers at the ports' east edge and 525 at the west stacks' pin edge
   * - route-3b
     - M6 0.544 um at 10.8 um, M7 at 5.4 um
     - 49 edges
     - 468 left after finishing rounds
     - extraction stopped on shorts; 314 markers at the ports' east edge
   * - route-3c
     - line buffers in the east strip, M6 0.416 um, macro M5 0.216 um
     - 19 edges
     - 302 left
     - 256 markers still at the ports' east edge, on M6 straps beside the ports' M6 pins
   * - route-3d
     - M6 straps held 1.5 um off the ports' east edges while the grid is built
     - 19 edges
     - 28 left after one reroute
     - extraction stopped on shorts
   * - route-3e
     - up to three reroutes of the nets with markers
     - 19 edges
     - 0
     - +74.0 ps setup, +11.4 ps hold at the flow's final report; trunk spread 6.6 ps

Route-3e went to sign-off and was stopped after the checks below, because two of its misses came from the layout's
own constraints and trees::

   FAIL  electrical   slew/func/SS: 12 pins over; worst u_cfg_reset_sync.stage_2$_DFF_PN0_/RESETN 0.7501 ns (at most 0.32)
   FAIL  slack        output_setup/func/SS: -0.24024 ns, core_rst_n to cfg_out_valid
   PASS  electrical   port_buffers
   PASS  slack        output_setup/shift/*, hold/shift/FF

The layout's constraints had bounded the reset's path to the configuration handshake outputs for shift, which
hid the function-mode bound from repair. Sign-off's shift mode now holds every reset port deasserted, as the
tester must, and the layout's constraints keep the function-mode bound alone. The reset, scan_en and test_mode trees
had been put back to the places planned before global placement, while their loads had moved, which left up to
0.75 ns of slew at the reset synchronizers. Each tree buffer now goes to the mean of its driver and its loads as
placed, in rounds, so that a chain of repeaters spreads along its path.
