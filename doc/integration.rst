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
