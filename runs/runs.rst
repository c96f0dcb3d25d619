Runs
====

One row per run that reached a stage. Slacks are at the slow corner (SS) in function mode, in ps; hold is the worst
hold slack at the fast corner unless the row says otherwise. Area is the standard-cell area in um2. Records of the
runs that decided something are beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-1
     - gbx_port
     - synthesis estimate
     - -85.2
     - -1,098
     -
     -
     -
     - 7,278.5
     - synth_first.rst
   * - synth-2
     - gbx_port
     - synthesis estimate, entry clock gates
     - -29.9
     - -922
     -
     -
     -
     - 5,799.9
     - synth_first.rst
   * - synth-3
     - gbx_port
     - synthesis estimate, path fixes
     - +19.8
     - 0
     -
     -
     -
     - 6,224.9
     - synth_first.rst
   * - place-1
     - gbx_port
     - detailed placement, ideal clocks
     - +28.3
     - 0
     - +18.3
     -
     -
     - 8,272.6 (after the scan swap)
     - place_first.rst
   * - place-1
     - klaipeda_gbx
     - detailed placement, ideal clocks, port view at placement
     - -741.7
     - -2,497,000
     -
     -
     -
     - 1,321 of its own
     - place_first.rst
   * - place-2
     - klaipeda_gbx
     - detailed placement, ideal clocks, port views from function-mode SDC
     - +25.2
     - 0
     - +33.6
     -
     -
     -
     - place_first.rst
   * - route-1
     - gbx_port
     - final, extracted (RVT clock buffers)
     - +101.6
     - 0
     - +5.4
     - 0
     - 0
     - 8,794
     - port_route.rst
   * - route-2
     - gbx_port
     - final, extracted (LVT clock buffers); sign-off slack 42 of 42
     - +127.7
     - 0
     - +7.0
     - 0
     - 0
     - 8,642
     - port_route.rst
   * - route-3
     - gbx_port
     - final, extracted, current RTL
     - +106.7
     - 0
     - +6.3
     - 0
     - 0
     - 8,603
     - port_route.rst
   * - route-1
     - klaipeda_gbx
     - final; sign-off found a split grid, 15 shorts and 54 DRC markers
     -
     -
     -
     -
     - 54
     -
     - top_route.rst
   * - route-2
     - klaipeda_gbx
     - final, extracted; sign-off slack -3.30 ns in shift mode
     - +106.6
     - 0
     - +13.1
     - 0 (39 edges over adjusted capacity)
     - 0 (router), deck not run
     - about 2,035 of its own
     - top_route.rst
   * - route-4
     - gbx_port
     - final, extracted; the same RTL and scripts as route-3, rebuilt after its database was lost
     - +106.7
     - 0
     - +6.3
     - 0
     - 0
     - 8,603
     - signoff_whole.rst
   * - route-3a
     - klaipeda_gbx
     - detailed route; port buffers, M6 and M7 at 5.4 um; stopped
     -
     -
     -
     - 226 edges over adjusted capacity
     - 1,307 (router)
     -
     - top_route2.rst
   * - route-3b
     - klaipeda_gbx
     - detailed route; M6 0.544 um at 10.8 um; extraction stopped on shorts
     -
     -
     -
     - 49 edges
     - 468 (router)
     -
     - top_route2.rst
   * - route-3c
     - klaipeda_gbx
     - detailed route; line buffers in the east strip
     - +43.2 (global route)
     -
     - +12.4 (global route)
     - 19 edges
     - 302 (router)
     -
     - top_route2.rst
   * - route-3e
     - klaipeda_gbx
     - final, extracted; straps off the ports' pins, three reroutes
     - +74.0
     - 0
     - +11.4
     - 19 edges
     - 0 (router)
     -
     - top_route2.rst
   * - route-4
     - klaipeda_gbx
     - final, extracted; trees placed between drivers and loads; whole sign-off run
     - +74.6
     - 0
     - +11.3
     - 11 edges
     - 0 (router and deck)
     - 2,287 of its own
     - signoff_whole.rst
   * - route-5
     - klaipeda_gbx
     - final, extracted; macros clocked 40 ps ahead; whole sign-off run
     - +74.6
     - 0
     - +12.2
     - 27 edges
     - 0 (router)
     - see signoff_whole.rst
     - signoff_whole.rst
   * - hold-1
     - gbx_port
     - global route; hold buffers freed, chains by clock branch, capture registers 50 ps ahead (3,779 hold buffers)
     -
     -
     -
     - 0
     -
     -
     - hold_padding.rst
   * - hold-2
     - gbx_port
     - global route; as hold-1 without the lead (3,261 hold buffers)
     -
     -
     -
     - 0
     -
     -
     - hold_padding.rst
   * - hold-3
     - gbx_port
     - final; hold padded to the margin alone (2,488 hold buffers), before the repair after routing
     - +113.9
     - 0
     - -0.4
     - 0
     - 0 (router)
     -
     - hold_padding.rst
   * - hold-4
     - gbx_port
     - final; leaves at 50 ps of slew, repair after routing (2,227 hold buffers); whole sign-off run
     - +89.4
     - 0
     - +6.7
     - 0
     - 0 (router and deck)
     - 7,900.7
     - hold_padding.rst
   * - hold-5
     - klaipeda_gbx
     - final on hold-4's port, extracted (660 hold buffers); timing, area and power sign-off checks
     - +83.9
     - 0
     - +7.1
     - 0
     - 0 (router)
     - 2,287.1 of its own
     - hold_padding.rst
   * - release-1.0
     - both
     - fresh clone of commit 911bfa4, ``make signoff``: both levels to GDS and views, whole sign-off runs and own checks
     - +89.4 port, +83.9 top
     - 0
     - +6.7 port, +7.1 top
     - 0
     - 0 (router and deck)
     - 7,900.7 port, 2,287.1 top
     - release_1_0.rst
   * - eco-1
     - gbx_port
     - release 1.1's ECO on the released routed port (252 cells, 8 registers), routed incrementally, repair on new
       cells only (15 buffers); sign-off checks of logic, layout, timing and decks on the main build
     - +90.7
     - 0
     - +6.9
     - 0
     - 0 (router and deck)
     - 7,924.2
     - release_1_1.rst
   * - eco-1 top
     - klaipeda_gbx
     - release 1.0's database, final stage with eco-1's views and GDS; sign-off checks of logic, layout and timing
     - +83.9
     - 0
     - +7.1
     - 0
     - 0 (router)
     - 2,287.1 of its own
     - release_1_1.rst
   * - release-1.1
     - both
     - fresh clone of commit ee11356, ``make signoff``: release 1.0 rebuilt, the ECO, views, whole sign-off runs
       of the changed port and top, own checks on the changed databases
     - +90.7 port, +83.9 top
     - 0
     - +6.9 port, +7.1 top
     - 0
     - 0 (router and deck)
     - 7,924.2 port, 2,287.1 top
     - release_1_1.rst
   * - r12-1 port
     - gbx_port
     - release 1.2's first layout, sign-off up to timing; stopped at ``port_buffers`` (``scan_in[12]`` met its register)
     - +111.2 (flow)
     - 0
     - +10.2 (flow)
     - 0
     - 0 (router)
     -
     - release_1_2.rst
   * - r12-2 port
     - gbx_port
     - scan input buffers added; lrx write side started on its reset release; whole sign-off stopped after
       ``bench`` failed the line clears of the sticky test
     - +71.8 (flow)
     - 0
     - +10.2 (flow)
     - 0
     - 0 (router)
     -
     - release_1_2.rst
   * - r12-3 port
     - gbx_port
     - lrx word register added, scan input buffers kept; stopped at ``port_buffers`` (four inputs)
     - +77.4 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0 (router)
     -
     - release_1_2.rst
   * - r12-3 top
     - klaipeda_gbx
     - port buffers kept along whole port nets; the flow's final timing missed the idle scan outputs' bound
     - -136.4 (flow)
     - -740
     - +10.3 (flow)
     - 0
     - 0 (router)
     -
     - release_1_2.rst
   * - release-1.2 main
     - both
     - main build, whole sign-off of both levels, own checks; SIGNOFF FAIL on the power goals, flat setup missed
     - +96.8 port, +31.0 top
     - 0
     - +8.8 port, +10.6 top
     - 0
     - 0 (router and deck)
     - 7,856.5 port, 2,238.4 top
     - release_1_2.rst
   * - r12-4 port
     - gbx_port
     - lrx entries on the falling edge, clock inverters kept whole, RVT receive buffers; sign-off power alone 19.481 mW
     - +51.2 (flow)
     - 0
     - +10.2 (flow)
     - 0
     - 0 (router)
     - 
     - release_1_2.rst
   * - r12-5 port
     - gbx_port
     - chains end on a rising edge, duty-cycle term in the layout and sign-off constraints; sign-off up to power, 19.710 mW
     - +17.0 (flow)
     - 0
     - +10.2 (flow)
     - 0
     - 0 (router)
     - 7,858.7
     - release_1_2.rst
   * - r12-6 port
     - gbx_port
     - power recovery after the tree's repair, BUFx3 receive buffers, 10 threads; estimated 19.404 mW
     - +20.5 (flow)
     - 0
     - +10.2 (flow)
     - 0
     - 0 (router)
     - 7,812.1
     - release_1_2.rst
   * - r12-7 port
     - gbx_port
     - duty-cycle term only once the tree stands, 10 threads; another tree, estimated 20.386 mW
     - +9.3 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0 (router)
     - 7,792.1
     - release_1_2.rst
   * - r12-8 port
     - gbx_port
     - r12-6 with RVT clock leaves and every x2 and x3 register set back to x1, 12 threads; estimated 19.487 mW
     - +14.8 (flow)
     - 0
     - +10.2 (flow)
     - 0
     - 0 (router)
     - 7,767.4
     - release_1_2.rst
   * - r12-9 port
     - gbx_port
     - r12-6 with RVT clock leaves, 8 threads; estimated 19.343 mW
     - +12.7 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - 0 (router)
     - 7,814.6
     - release_1_2.rst
   * - r12-10 port
     - gbx_port
     - r12-9 with the receive capture registers set back to x1; estimated 19.332 mW
     - +12.9 (flow)
     - 0
     - +10.4 (flow)
     - 0
     - 0 (router)
     - 7,760.3
     - release_1_2.rst
   * - r12-11 port
     - gbx_port
     - r12-10 with the receive port buffers at BUFx2, the release's layout; estimated 19.248 mW
     - +14.5 (flow)
     - 0
     - +10.3 (flow)
     - 0
     - 0 (router)
     - 7,748.8
     - release_1_2.rst
   * - release-1.2
     - both
     - fresh clone of commit d95a948: views, whole sign-off runs with ``--record``, own checks; port SIGNOFF PASS
       (19.172 mW), top SIGNOFF PASS (225.33 mW)
     - +18.3 port, +46.3 top
     - 0
     - +8.7 port, +8.0 top
     - 0
     - 0 (router and deck)
     - 7,748.8 port, 2,245.0 top
     - release_1_2.rst
   * - release-1.0-again
     - both
     - fresh clone of commit 5971db9, ``make signoff-1.0``: release 1.0 rebuilt from its RTL, views, whole sign-off
       runs and own checks; port SIGNOFF PASS (19.299 mW), top SIGNOFF PASS (226.16 mW)
     - +89.4 port, +83.9 top
     - 0
     - +6.7 port, +7.1 top
     - 0
     - 0 (router and deck)
     - 7,900.7 port, 2,287.1 top
     - release_1_0.rst
   * - release-1.2-signoff
     - both
     - fresh clone of commit 5971db9, ``make signoff`` from start to end (11,134 s): port SIGNOFF PASS (19.172 mW, 27
       passed), top SIGNOFF PASS (225.33 mW, 29 passed), own checks open only on the top utilization
     - +18.3 port, +46.3 top
     - 0
     - +8.7 port, +8.0 top
     - 0
     - 0 (router and deck)
     - 7,748.8 port, 2,245.0 top
     - release_1_2.rst
   * - r13-p1
     - gbx_port
     - final; spares, regular-threshold sink drivers, skew bound 40 ps (core_clk skew 32.6 ps)
     - +12.0
     - 0
     - +10.3
     - 0
     - 0
     - 7,883.4
     - release_1_3.rst
   * - r13-p2
     - gbx_port
     - final; as r13-p1 with a skew bound of 25 ps (32.1 ps); its sign-off run failed the area and power goals
       (7,957.8 um2, 20.307 mW)
     - +15.5
     - 0
     - +10.4
     - 0
     - 0
     - 7,957.8
     - release_1_3.rst
   * - r13-p3, the release
     - gbx_port
     - final; spares with release 1.2's tree (32.5 ps)
     - +17.5
     - 0
     - +10.1
     - 0
     - 0
     - 7,833.6
     - release_1_3.rst
   * - r13-t1 to r13-t9
     - klaipeda_gbx
     - final; the top's clock balance and macro lead tried (block-wide skew 54.1 to 121.4 ps, 451 to 993 hold
       buffers)
     -
     -
     -
     - 0
     - 0
     -
     - release_1_3.rst
   * - r13-t10, the release
     - klaipeda_gbx
     - final; aim 10 ps later on the global routes (block-wide skew 79.4 ps, 654 hold buffers)
     - +69.8
     - 0
     - +10.3
     - 0
     - 0
     -
     - release_1_3.rst
   * - release-1.3-signoff
     - both
     - fresh clone of commit 371b217, ``make signoff SIGNOFF_ARGS=--record`` (exit 2 after 3,824 s): port SIGNOFF
       PASS (19.196 mW, 26 passed); top step run again in the clone, SIGNOFF PASS (225.03 mW, 28 passed); own
       checks failed flat timing, scan exception proof mended in commit 4e3c8ed
     - +25.9 port, +72.4 top
     - 0
     - +9.3 port, +9.9 top
     - 0
     - 0 (router and deck)
     - 7,833.6 port, 2,285.9 top
     - release_1_3.rst
   * - r14-0
     - both
     - final; release 1.4's flow on release 1.2's RTL (main build, commit 1219c1e), flat timing +77.1 ps setup at SS
     - +21.3 port, +49.6 top
     - 0
     - +10.1 port, +10.4 top
     - 0
     - 0
     -
     - release_1_4.rst
   * - r14-1
     - both
     - final; release 1.4's RTL (main build, commit c68ddb6); equal, file for file, to the release run's DEFs and GDS
     - +15.8 port, +6.9 top
     - 0
     - +10.3 port, +11.2 top
     - 0
     - 0
     -
     - release_1_4.rst
   * - release-1.4-signoff
     - both
     - fresh clone of commit 8e19341, ``make signoff SIGNOFF_ARGS=--record``: port SIGNOFF OPEN (19.667 mW over
       its goal, listed; 25 passed), top failed slack on ``scan_in[63]`` and was stopped; same clone at commit
       afc7441, top laid out again, views and whole sign-off: SIGNOFF FAIL (227.02 mW over its goal, listed
       since; 26 passed); own checks failed flat timing (-125.4 ps, listed)
     - +19.5 port, +32.6 top
     - 0
     - +9.0 port, +3.1 top
     - 0
     - 0 (router and deck)
     - 7,867 port, 2,249.9 top
     - release_1_4.rst
   * - r14-2
     - both
     - final; the idle scan inputs launched from a virtual clock, the bounds still set from the scan ports (a trial
       in a separate clone); flat timing at SS
     - +73.8 flat
     - 0
     - -
     - 0
     - 0
     - -
     - release_1_4.rst
   * - r14-3
     - both
     - final; the bounds set from the virtual clock (main build, commit 15e3706); equal, file for file, to the
       release run's final DEFs; flat timing at SS, TT and FF
     - +45.5 flat
     - 0
     - +10.1 flat
     - 0
     - 0
     - -
     - release_1_4.rst
   * - release-1.4-signoff-2
     - both
     - fresh clone of commit 2a5b93a, ``make signoff SIGNOFF_ARGS=--record``: port SIGNOFF OPEN (19.751 mW over its
       goal, listed; 25 passed), top SIGNOFF OPEN (227.39 mW over its goal, listed, and levels; 26 passed); own
       checks OPEN on the top's starting utilization alone, flat timing passed
     - +33.6 port, +83.2 top
     - 0
     - +8.8 port, +8.0 top
     - 0
     - 0 (router and deck)
     - 7,862.1 port, 2,239.3 top
     - release_1_4.rst
   * - r14-p1
     - gbx_port
     - final, trial from commit 7081a54: clock nets at double spacing; power 19.764 mW (estimate); slack by the flow's
       final report, as in r14-p2, r14-p3 and r14-p5
     - +8.1
     - 0
     - +10.1
     - -
     - -
     - -
     - release_1_4.rst
   * - r14-p2
     - gbx_port
     - final, trial: placement density 0.80; power 19.811 mW (estimate)
     - +9.7
     - 0
     - +10.2
     - -
     - -
     - -
     - release_1_4.rst
   * - r14-p3
     - gbx_port
     - final, trial: tree leaves aimed at 56 ps; power 19.818 mW (estimate)
     - +6.7
     - 0
     - +9.9
     - -
     - -
     - -
     - release_1_4.rst
   * - r14-p4
     - gbx_port
     - final, trial: clock gates inferred in synthesis; sign-off power 20.199 mW; sign-off slack,
       electrical and clocks passed
     - +27.1
     - 0
     - +8.8
     - -
     - -
     - -
     - release_1_4.rst
   * - r14-p5
     - gbx_port
     - final, trial of an RTL change (not released): idle registers behind clock
       gates; sign-off power 19.117 mW
     - +7.2
     - 0
     - +10.1
     - -
     - -
     - -
     - release_1_4.rst
