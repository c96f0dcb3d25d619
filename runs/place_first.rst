First placement of both levels
==============================

Both levels were taken through floorplan, scan swap, global placement with the chains stitched by location, and
detailed placement, each from its synthesized netlist, with 4 threads.

The port's outline came from 7,278.5 um2 of cells plus 994.1 um2 for 13,636 flip-flops swapped to scan cells, over
0.58: a core of 119.0 x 119.9 um and a die of 121.2 x 122.0 um. It started at 58.0% and ended placement at 60.6%. Its
16 chains hold 253 to 1,002 flip-flops, each in one clock domain, and 94 synchronizer stages stay off the chains. At
SS with ideal clocks the worst setup slack was +28.3 ps, on the bounded path from ``core_rst_n`` to ``reg_ready``,
and the worst hold slack +18.3 ps.

The top's die is 150.7 x 497.4 um, with a column of 28.5 um (18.9% of the width) and channels of 2.18 um between
the ports. It started at 21.7% against the target of 52%. The top has only 1,321 um2 of its own cells after the scan
swap, and 52% would need a column of 20.7 um, which is narrower than the two macro stacks of a band with their
halos. No placement blockage was added to raise the figure, and the difference is listed as open.

The top's own register paths met (worst -0.1 ps, from a band input register to a fill counter), but the run ended at
WNS -741.7 ps and TNS -2,497 ns. Every large failure went through the port's timing view:

::

   u_port_1 (core_clk) -> ltx_data_1[172]          -741.7
   lrx_data_2[93] -> u_port_2 (checked on core_clk)  -692.6
   core_rst_n -> u_port_3/core_rst_n (max delay)     -464.5

The view had been written from the layout flow's SDC, which defines scan_clk on the core_clk pin as well, so it tied
the SerDes ports to the core clocks. The views are now written one corner per session from the port's function-mode
SDC without its driving cells, and the budget of the asynchronous resets is split between the levels.
