Integration
===========

Klaipeda-GBX sits between the host SerDes and the line SerDes of one cable end. Each of its four ports takes two host
lanes and one line lane, and the whole block runs from the core PLL, the SerDes clocks and an in-band configuration
stream. These notes give what the chip around it must provide. Ports, registers and packets are specified in the
interface specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Rule
   * - ``core_clk``
     - core PLL
     - 1.0 GHz
     - enters on the east edge at mid-height, inside the PLL keep-out
   * - ``hrx_clk_<l>``
     - host SerDes, recovered
     - 885.42 MHz
     - both hrx clocks of port p (lanes 2p and 2p+1) come from one host reference
   * - ``htx_clk_<p>``
     - host SerDes transmit
     - 885.42 MHz
     - frequency-locked to ``lrx_clk_<p>``
   * - ``lrx_clk_<p>``
     - line SerDes, recovered
     - 885.42 MHz
     -
   * - ``ltx_clk_<p>``
     - line SerDes transmit
     - 885.42 MHz
     - frequency-locked to the host lanes of port p
   * - ``scan_clk``
     - tester
     - 100 MHz
     - scan shift only

All clocks are otherwise asynchronous to each other. The locking rules matter because neither path has rate
adaptation. The host path moves line words through an 8-entry FIFO into htx_clk, and a free-running htx_clk 200 ppm
off its lrx_clk overflows that FIFO after about 23 us and then every 45 us. The line path likewise reads its FIFO on
every ltx_clk edge at the host word rate. A port whose clocks break these rules shows it as overflow and underflow
bits in ``STICKY`` and, on the line side, as deskew restarts with cause transmit.

Resets
------

Every clock domain has its own active-low reset, asserted asynchronously and released inside the block two edges of
its own clock after the input rises. A domain's clock must therefore run for the release to take effect. The resets
are ``core_rst_n``, ``hrx_rst_n_0`` to ``hrx_rst_n_7``, ``htx_rst_n_0`` to ``htx_rst_n_3``, ``lrx_rst_n_0`` to
``lrx_rst_n_3`` and ``ltx_rst_n_0`` to ``ltx_rst_n_3``. A SerDes reset can be
asserted alone while the rest of the block carries traffic, and the interface specification gives what each one does.
Words that reach a port while the logic behind it is in reset are dropped.

Configuration
-------------

The configuration stream runs on ``core_clk`` with 500 ps of input and output delay. After every core reset the
decoder discards input up to and including the next word marked last and answers it with status RESET, because a
packet that the reset cut can't be told from a new one. The user must therefore send the first packet after a reset
again, even when the reset did not cut it. ``cfg_in_ready`` is low while the core reset is asserted.

Unused ports
------------

Half-width cables leave ports unused. These are stopped at run time, not in a separate mode, by clearing the port's
bit in ``GATE_ENABLE``, and the SerDes stops their SerDes clocks. A macro group's gate (bit 4 for ports 0 and 1, bit 5
for ports 2 and 3) may be closed only when both of its ports are unused. A closed port answers configuration packets
with status UNAVAILABLE, and its deskew stays idle. Standby power is specified with every gate closed, the SerDes
clocks stopped and configuration traffic only.

Test
----

``test_mode`` and ``scan_en`` are held at 0 in function. In scan shift both are 1, and every clock root is switched to
``scan_clk``. ``scan_in`` and ``scan_out`` carry 72 chains, 16 for each port and 8 for the top. ``test_mode`` also
takes every reset port past its synchronizer, so the tester must hold all reset ports high while it shifts. The top's
shift constraints hold them so.

Hand-off views
--------------

The Makefile builds these views of each level from a clean checkout:

.. list-table::
   :header-rows: 1

   * - View
     - ``gbx_port``
     - ``klaipeda_gbx``
   * - GDS
     - layout of the partition
     - merged layout with the four partitions and the macros
   * - LEF
     - abstract with pins and blockages
     - abstract of the whole block
   * - Liberty
     - timing model at SS, TT and FF
     - timing model at SS, TT and FF
   * - netlist
     - routed Verilog
     - routed Verilog of the top, instantiating the partition
   * - SPEF
     - parasitics at each corner
     - parasitics of the top at each corner
   * - SDC
     - constraints for ``func`` and ``shift``
     - constraints for ``func`` and ``shift``

The macros' Liberty is typical only, so timing that passes through them is an estimate in every view. The top's SDC
gives the SerDes data budgets against the clock pins (450 ps after the edge for receive, 450 ps before it for
transmit), and these must hold at the SerDes side of the integration.

How the views are made
----------------------

Every view is written from the routed database of its level (``6_final``) by ``make views-gbx_port`` and
``make views-klaipeda_gbx``, which run ``flow/views.tcl`` in sessions of their own. Each corner has one session for
its timing model and parasitics, and each mode one session for its constraints, because a timing model written with
several corners loaded takes the slow corner's clock-to-output. The views land in ``build/<level>/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - GDS
     - ``<level>.gds``
     - copy of the routed level's GDS
   * - LEF
     - ``<level>.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in the SS session
   * - Liberty
     - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model`` in the session of the corner, from ``func.sdc`` without its ``set_driving_cell`` lines
   * - netlist
     - ``<level>.v``
     - copy of the routed netlist
   * - SPEF
     - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted afresh in the session of the corner
   * - SDC
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - ``write_sdc`` after the mode's SDC is read with the SS parasitics

The driving cell is left out of the timing models because its delay would be counted into every arc of the model.
The kit has one set of extraction rules, so the three SPEF files of a level carry the same resistance and
capacitance. The committed SDCs place the core port budgets at the clock tree's mean arrival through a helper of the
sign-off command. The written SDCs carry the result instead, as a ``-reference_pin`` at the register nearest the mean,
and read nothing outside the views and the kit. The top's sessions read the port's abstract from
``build/gbx_port/results``, which is written per corner by ``flow/abstract.tcl`` and matches the port's own Liberty
view except for the library name.

``make check-views`` times the top at SS and FF in function mode twice, once with the port's Liberty views and once
flat with the port's netlist and parasitics, and compares the worst setup and hold slack of every path group. It
passes within 5 ps. A path crosses a port's edge through at most three table look-ups of the view (the launch clock
pin, the data pin and the capture clock pin), each of which carries the interpolation and lumped-load error of about
one cell stage, or roughly 1 ps at SS. That is well below the 25 ps of a driving cell counted into the model and the
70 ps and more of a fast view with the slow clock-to-output. The script is ``signoff/checks/views_check.py``, and
``make check-views-reject`` shows it failing on such a fast view.

Bounds under ``set_max_delay -ignore_clock_latency`` (scan ports, resets and crossings) are printed by the check but
not judged. The view folds the port's own clock insertion into its arcs, where such a bound can't take it out, so the
view times the scan inputs into the ports optimistically and the scan outputs pessimistically, by up to the port's
insertion. Flat timing (``make check-flat-timing``) judges these paths in full.

The views handed off come from the release run recorded in ``runs/``.
