Views of both levels and the check against flat timing
======================================================

The views of both levels were written by the view rules and ``flow/views.tcl`` of commit 43c74c0, and checked by
``make check-views`` of commit 90b8c8c. They ran on copies of the signed-off routed databases of commit d1b4451
(the top, routed at 00:10) and c99c62d (the port, routed at 21:51 the day before), as built in ``build/``, with the
port's abstract that the top was placed against. The copies were made into ``build/views_try`` and the rules run
there at two threads, so that the main databases were only read.

Views
-----

The port's views took 2 minutes 21 seconds and the top's 1 minute 15 seconds. Extraction in each corner's session
gave the same timing as the flow's own SPEF (the port at SS: 106.6 ps of setup and 26.4 ps of hold slack, as in the
earlier views log), and the new Liberty differs from the earlier views in the last digit of a few index values. The
port's written ``gbx_port_func.sdc``, read alone without the sign-off helper, gave the same worst slack as the
committed SDC with the helper (106.7 ps of setup and 33.4 ps of hold at SS). The sessions reported:

.. list-table::
   :header-rows: 1

   * - Session
     - ``gbx_port`` setup / hold (ps)
     - ``klaipeda_gbx`` setup / hold (ps)
   * - SS timing model
     - 106.6 / 26.4
     - 70.3 / 46.1
   * - TT timing model
     - 204.2 / 14.5
     - 223.1 / 25.9
   * - FF timing model
     - 246.0 / 3.9
     - 285.8 / 12.2
   * - func constraints (SS)
     - 106.7 / 33.4
     - 74.6 / 46.1
   * - shift constraints (SS)
     - 76.2 / 33.4
     - 4850.7 / 46.1

Every timing model session warned that the model leaves out exceptions given with ``-through`` or ``-to`` and may be
too tight (LPN-0006).

Views against flat timing
-------------------------

Both sides read the top's netlist, SPEF and written ``func`` SDC from its views. The flat side reads the port's
netlist and SPEF for each of the four copies, the other the port's Liberty view. Each session took about 5 s with
the views and 25 s flat. Paths that start and end inside a port are left out of the flat side, since the view holds
none of them::

     corner check  paths                     views       flat difference
     SS     setup  to top endpoints           94.8       94.8       +0.0
     SS     setup  through port pins          74.6       74.7       -0.1
     SS     hold   to top endpoints           46.1       46.1       +0.0
     SS     hold   through port pins          98.8       98.9       -0.1
     FF     setup  to top endpoints          282.7      282.7       +0.0
     FF     setup  through port pins         400.1      400.2       -0.1
     FF     hold   to top endpoints           12.2       12.2       +0.0
     FF     hold   through port pins          42.6       42.5       +0.1
     120 path groups of clocks compared, 0 beyond 5.0 ps
   PASS views_check views against flat: largest difference -1.2 ps, setup at SS, paths to top endpoints, group htx_clk_1

The largest difference of a clock's group, 1.2 ps, is on the port's transmit outputs, whose clock-to-output comes
from the view's tables. A first run that read the committed SDC with the helper on both sides differed by 2.6 ps at
FF on the configuration outputs. The flat side then took the mean arrival over the ports' registers too and chose
another reference pin, so both sides now read the written SDC.

Bounds that the views time wrongly
----------------------------------

The bounds under ``set_max_delay -ignore_clock_latency`` are printed and not judged::

     SS     setup  through port pins         102.4      173.3      -70.9  group path_delay
     FF     setup  through port pins         498.8      576.3      -77.5  group path_delay
     SS     setup  through port pins    group asynchronous only in flat timing, slack 473.0

The view's arcs hold the port's own clock insertion, which such a bound can't remove. The worst bound with the view
is from a port's scan output to ``scan_out[48]``, at 102.4 ps against 334.4 ps flat. The worst flat is from
``scan_in[61]`` into a register of port 3, at 173.3 ps against 346.5 ps with the view, which is optimistic by
173 ps there. The resets reach the ports as a 380 ps check of the view at SS, and flat as recovery checks. This
leaves the comment of the top's SDC, that a path into a port counts the port's 750 ps in its view, untrue for
these bounds. Flat timing judges them in full.

Failure on a bad input
----------------------

Run on its own, a fast view written in a session with the slow and fast corners loaded took the fast delays with
this timer and passed the check (largest difference 1.0 ps). The reject target therefore hands the check the slow
view in place of the fast one, which is what such a view carries, and the check fails as it must::

   $ make check-views-reject
     FF     hold   through port pins           5.4       42.5      -37.1  group core_clk
   FAIL views_check views against flat: largest difference -312.1 ps, setup at FF, paths through port pins, group hrx_clk_1 tolerance 5.0 ps

Not run
-------

``make views`` and ``make check-views`` were not run on the main databases, which were being rebuilt. TT was not
compared, and the shift mode was not timed flat. The top's views were written with the port's abstract from its
results folder, not with the port's new views, which differed from it only in the library name.

On the release databases
------------------------

The views of the release run (commit 911bfa4, ``runs/release_1_0.rst``) were checked with ``make check-views`` in
that run's clone. The worst slack of all paths through the port pins at SS then came from the bounds that ignore
clock latency (the scan and reset bounds, 99.4 ps by the views against 106.2 ps flat), and the script, which took the
worst of all paths for its verdict, failed at -6.8 ps while every path group of a clock agreed within 5 ps. The
verdict now rests on the path groups of clocks alone, as the bounds were already left unjudged (commit after
911bfa4, ``signoff/checks/views_check.py``). Run again on the same views:

::

     corner check  paths                     views       flat difference
     SS     setup  to top endpoints           80.2       80.2       +0.0
     SS     setup  through port pins          99.4      106.2       -6.8
     SS     hold   to top endpoints           44.3       44.3       +0.0
     SS     hold   through port pins          95.8       95.9       -0.1
     FF     setup  to top endpoints          274.2      274.2       +0.0
     FF     setup  through port pins         402.6      403.2       -0.6
     FF     hold   to top endpoints           10.4       10.4       +0.0
     FF     hold   through port pins          22.9       22.7       +0.2
     120 path groups of clocks compared, 0 beyond 5.0 ps
   PASS views_check views against flat: largest difference -1.7 ps, setup at FF, paths through port pins, group lrx_clk_0

The rejection of a fast port view that carries the slow delays still fails, as it must:
``FAIL views_check views against flat: largest difference -233.8 ps, setup at FF, paths through port pins, group
lrx_clk_1 tolerance 5.0 ps``. The rows under the bounds differ by up to -70.3 ps at FF (scan paths through the port
pins), which flat timing judges in full (``make check-flat-timing``).
