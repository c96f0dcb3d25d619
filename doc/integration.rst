Integration
===========

Klaipeda-GBX sits between the host SerDes and the line SerDes of one cable end. Each of its four ports takes two host
lanes and one line lane, and the whole block runs from the core PLL, the SerDes clocks and an in-band configuration
stream. These notes give what the chip around it must provide to place, clock, power and test it. Ports, registers
and packets are specified in the interface specification. Measured figures are collected in the table at the end
(see Figures), each with the run that gave it.

Placement
---------

The block is a hard macro of 148.608 um x 471.690 um, taller than wide. The four port partitions stack along its west
side with ``u_port_0`` at the north, and the top's column runs along the east side. Each port has a band of the
column at its own height, with its deskew registers and two stacks of two macros, so the sixteen macros form a north
group (ports 0 and 1) and a south group (ports 2 and 3).

.. image:: layout.png
   :alt: the routed top without signal wires, with the macros, the PLL keep-out and the six clock gates

The core PLL of the chip is placed in the block's keep-out, the east half of the column for an eighth of the die
height at mid-height:

.. list-table::
   :header-rows: 1

   * - Edge
     - Position (um, from the block's lower left corner)
   * - west
     - x = 132.678
   * - east
     - x = 148.608, the block's east edge
   * - south
     - y = 206.364
   * - north
     - y = 265.326

The keep-out holds no cells of the block and no wires on M1 to M5, and its rows end 1.08 um west of it. M6 and M7
above it carry the block's signal wires and supply straps, so the PLL must keep to M5 and below there. The block's
LEF leaves the keep-out open on the implant layers and M1 to M5 and obstructs there only the block's own M6 and M7
shapes, which cover 10.6% and 33.5% of it. Elsewhere each layer that the block uses is obstructed over the whole
outline. The block's DEF holds the keep-out as a hard placement blockage with routing blockages on M1 to M5.

.. image:: layout_root.png
   :alt: the PLL keep-out at mid-height with core_clk on the east edge and the six gates west of it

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
     - frequency-locked to ``lrx_clk_<p>`` of the same port
   * - ``lrx_clk_<p>``
     - line SerDes, recovered
     - 885.42 MHz
     -
   * - ``ltx_clk_<p>``
     - line SerDes transmit
     - 885.42 MHz
     - frequency-locked to the host rate, the host lanes of port p
   * - ``scan_clk``
     - tester
     - 100 MHz
     - scan shift only

All clocks are otherwise asynchronous to each other, and no phase relation is needed between any two of them. Every
crossing lies inside a port partition, behind synchronizers, and is bounded there to 1.0 ns of data path without
clock latency, with no hold check.

The locking rules matter because neither path has rate adaptation. The host path moves line words through an 8-entry
FIFO into ``htx_clk``, and the line path reads its 16-entry FIFO on every ``ltx_clk`` edge at the host word rate. A
port whose clocks break these rules shows it as follows:

.. list-table::
   :header-rows: 1

   * - Clock
     - Signs
   * - ``htx_clk`` slow against ``lrx_clk``
     - the host transmit FIFO drops a word for each word of drift, and each drop sets the htx overflow bit of
       ``STICKY``
   * - ``htx_clk`` fast against ``lrx_clk``
     - the host transmit FIFO runs empty and sends a zero word for each word of drift, which sets the htx underflow
       bit
   * - ``ltx_clk`` fast against the host lanes
     - the line FIFO runs empty, which sets the ltx underflow bit and restarts the deskew with cause transmit
   * - ``ltx_clk`` slow against the host lanes
     - the line FIFO's stop level holds ``dsk_rd_ready`` low, so the FIFO never overflows and ``STICKY`` stays
       clear. The leading lane's ring fills instead, and the deskew restarts with cause overrun
   * - the two hrx clocks of a port at different rates
     - the faster lane's ring fills, and the deskew restarts with cause overrun, or with cause transmit first where
       ``ltx_clk`` follows the faster lane

At 200 ppm slow, ``htx_clk`` gives its first overflow 8.8 to 17.0 us after the FIFO's read side starts, depending on
the phases, and then one about every 5.65 us. Each locked pair may wander slowly by 300 ps either way. At 400 ps the
host transmit FIFO underflowed in one of eight runs, and 300 ps gave no FIFO event in eight. These figures, and the
signs of ``ltx_clk`` and the host lanes 200 ppm off their rate, come from the probe runs of ``make doc-probes``.

Core clock entry
~~~~~~~~~~~~~~~~

``core_clk`` is a pin on M6 on the block's east edge at y = 235.852 um, at mid-height inside the keep-out, because M1
to M5 are closed there. The PLL output must reach it on M6 from the keep-out. From the pin the block's own tree runs
west to ``gbx_clk_mux`` and the six regional gates (``gbx_clk_gate``), which are placed together just west of the
keep-out. Each port gate drives a trunk of equal length to its port's clock pin, and the two group gates drive the
macro groups. The insertion from the pin to the registers is given in Figures.

``core_rst_n`` enters on M6 beside ``core_clk``, 1.5 um to 3.5 um south of it, so that its tree reaches the ports'
reset pins at the two channels within the 250 ps that the top's route may take.

SerDes clocks
~~~~~~~~~~~~~

The hrx and htx clocks enter on the west edge beside their port, and the lrx and ltx clocks on the east edge in their
port's band. Each is routed as a buffered net with a non-default rule to a shallow local tree at the FIFO that it
serves.

Resets
------

Every clock domain has its own active-low reset, asserted asynchronously and released inside the block two edges of
its own clock after the input rises. A domain's clock must therefore run for the release to take effect, and each
reset must be held for at least two edges of its clock. A reset port is bounded to 1.0 ns from the pin to its
synchronizers and has no hold check, so it can come from any clock or from none.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Edge
   * - ``core_rst_n``
     - ``core_clk``, the decoder, the deskew and every port's core logic
     - east, beside ``core_clk``
   * - ``hrx_rst_n_0`` to ``hrx_rst_n_7``
     - ``hrx_clk_<l>``, one host receive FIFO
     - west
   * - ``htx_rst_n_0`` to ``htx_rst_n_3``
     - ``htx_clk_<p>``, the host transmit FIFO of port p
     - west
   * - ``lrx_rst_n_0`` to ``lrx_rst_n_3``
     - ``lrx_clk_<p>``, the line receive FIFO of port p
     - east
   * - ``ltx_rst_n_0`` to ``ltx_rst_n_3``
     - ``ltx_clk_<p>``, the line transmit FIFO of port p
     - east

A SerDes reset can be asserted alone while the rest of the block carries traffic, and the interface specification
gives what each one does. Words that reach a port while the logic behind it is in reset are dropped. A clock may be
stopped once its domain is in reset.

SerDes words
------------

The SerDes words are timed against the block's clock pins, so the block's own clock insertion is inside the budget:

.. list-table::
   :header-rows: 1

   * - Words
     - Clock
     - At the pins
   * - ``hrx_data_<l>`` (120 bits), ``lrx_data_<p>`` (240 bits)
     - ``hrx_clk_<l>``, ``lrx_clk_<p>``
     - valid from 450 ps after the rising edge until the next rising edge
   * - ``htx_data_<l>`` (120 bits), ``ltx_data_<p>`` (240 bits)
     - ``htx_clk_<l/2>``, ``ltx_clk_<p>``
     - launched on the rising edge, changing only after it, and stable from 450 ps before the next rising edge

The period is 1,129.4 ps for every SerDes clock. Every host and line port has a buffer beside its pin (BUFx2 on an
input, BUFx4 on an output), and the block's timing assumes a BUFx4 driver on every input and 10 fF on every output.
Both budgets must hold at the SerDes side with the chip's own wires between it and the block.

Configuration
-------------

The configuration stream runs on ``core_clk``. Its inputs arrive at most 500 ps after the clock edge and its
outputs are due 500 ps before it, both counted from the mean arrival of ``core_clk`` at the block's registers, not
from the pin. The chip's configuration logic must therefore be clocked from the same PLL output with about the
block's insertion (see Figures).

After every core reset the decoder discards input up to and including the next word marked last and answers it with
status RESET, because a packet that the reset cut can't be told from a new one. The user must therefore send the
first packet after a reset again, even when the reset did not cut it. ``cfg_in_ready`` is low while the core reset is
asserted.

Pins and layers
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
   * - west
     - M4
     - ``hrx_clk_*``, ``hrx_rst_n_*``, ``hrx_data_*``, ``htx_clk_*``, ``htx_rst_n_*``, ``htx_data_*``, each facing
       its port
     - 1,944
   * - east
     - M6
     - ``lrx_clk_*``, ``lrx_rst_n_*``, ``lrx_data_*``, ``ltx_clk_*``, ``ltx_rst_n_*``, ``ltx_data_*``, in their
       port's band outside the keep-out
     - 1,936
   * - east, mid-height
     - M6
     - ``core_clk``, ``core_rst_n``
     - 2
   * - north, over the column
     - M5
     - ``cfg_*``, ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[71:0]``, ``scan_out[71:0]``
     - 217

No pin stands on the south edge. The pins of an edge are spread evenly over its tracks, never closer than every
second track.

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Supply
   * - ``gbx_port``
     - M2 to M6
     - M1 and M2 rails, M5 and M6 straps, pins on M6
   * - ``klaipeda_gbx``
     - M2 to M7
     - M1 and M2 rails, M5 and M6 straps, M7 straps over the whole die, pins on M7

The block has no shapes above M7.

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains or switches. Its pins are the M7 straps,
0.544 um wide at a 5.4 um pitch over the whole die, and the chip's grid must join every one of them. The top's M7
straps land on the partitions' M6 pins, and the macros take their supply from M5 straps over their M4 pins.

The static IR-drop limit is 3% per rail, shared as 1.5% inside the partition, measured from its M6 pins, and 1.5% in
the top, from the block's M7 pins to the partition pins and the top's own cells. Each macro is counted at 3 mW (48 mW
for the sixteen). The drops in Figures are measured with ideal supplies at the pins of each level, so the chip's own
drop to the block's M7 pins adds to them.

Standby
-------

Standby is the state with every gate closed, the SerDes clocks stopped and configuration traffic only. The chip
enters it in three steps:

#. Every hrx, htx, lrx and ltx reset is asserted while its clock still runs, for at least two edges.
#. The SerDes clocks are stopped, with their resets held.
#. With ``core_clk`` running, 0 is written to ``GATE_ENABLE``, which closes the four port gates and both group gates.

The top's registers can still be read and written. A packet to a port is answered with status UNAVAILABLE. The
standby run of the testbench follows these steps, and its standard-cell power against that of the workload run is in
Figures. The macros are counted apart.

Unused ports
~~~~~~~~~~~~

Half-width cables leave ports unused. These are stopped at run time, not in a separate mode, by clearing the port's
bit in ``GATE_ENABLE``, and the SerDes stops their SerDes clocks. A macro group's gate (bit 4 for ports 0 and 1, bit 5
for ports 2 and 3) may be closed only when both of its ports are unused. A closed port answers configuration packets
with status UNAVAILABLE, and its deskew stays idle.

A port's gate may be reopened while its SerDes clocks run. Its receive FIFOs have then overflowed and its transmit
FIFOs have run empty, so after the reopen ``STICKY`` reads 0x2BF (the lock of both lanes and the line lost, both hrx
FIFOs and the lrx FIFO overflowed, the ltx and htx FIFOs underflowed) and ``DESKEW_RESTART`` holds the port's lock,
inactive and transmit bits. The lanes and the line search again. A marker among the words that a receive FIFO held
through the closure can be sighted and then fail its confirmation, which costs one more marker period. The port
carries traffic again on ``ltx_data`` within five marker periods of the reopen and on ``htx_data`` within three, each
plus the pipeline and given a running line stream. In the probe runs of ``make doc-probes`` (144 closures of 15 to 215
ns at a marker period of 256 words) these took at most 4.1 and 3.0 periods.

Test
----

The block has two modes, ``func`` and ``shift``. In function ``test_mode`` and ``scan_en`` are held at 0. In scan
shift both are 1, and every clock root is switched to ``scan_clk`` by ``gbx_clk_mux``, at the top for ``core_clk`` and
at the ports' pins for the SerDes clocks, and the six gates are forced open. ``test_mode`` also takes every reset port
past its synchronizer, so the tester must hold all reset ports high while it shifts, or the chains' registers are
cleared. The shift constraints hold them so, and hold the SerDes clock inputs at 0, where they reach no register.

In shift the tester drives ``scan_in`` and the data and configuration inputs at most 4 ns after the ``scan_clk``
edge, and samples every output 4 ns before it, against the mean arrival of ``scan_clk`` at the registers.

In function the chains are idle, and the function constraints bound each scan input at 1 ns to the first register
of its chain, whatever that register's clock, and each scan output at 1 ns from the last. Of a port chain's 1 ns,
the port's layout keeps its own scan input buffering to 230 ps and the top's layout keeps the route to the port's
scan pin to 720 ps. The ports' timing views fold the port's clock insertion into their arcs, so flat timing across
both levels judges these paths (Figures).

``scan_in`` and ``scan_out`` carry 72 chains. Bit ``16p+c`` is chain c of port p, and bits 64 to 71 are the top's own
chains. Each chain stays inside one clock domain. The lengths below are those of the signed-off layout, as its
stitching step reported them:

.. list-table::
   :header-rows: 1

   * - Bits
     - Level
     - Domain
     - Flip-flops a chain
   * - ``16p`` to ``16p+7``
     - port p
     - ``core_clk``
     - 1,048
   * - ``16p+8``
     - port p
     - ``core_clk``
     - 1,049
   * - ``16p+9``, ``16p+10``
     - port p
     - ``hrx_clk_0``, ``hrx_clk_1`` of the port
     - 970
   * - ``16p+11``
     - port p
     - ``htx_clk``
     - 255
   * - ``16p+12`` to ``16p+14``
     - port p
     - ``lrx_clk``
     - 725
   * - ``16p+15``
     - port p
     - ``ltx_clk``
     - 253
   * - 64 to 71
     - top
     - ``core_clk``
     - 328 to 329

The synchronizer stages are not scanned. Only shift is constrained. Capture cycles (``test_mode`` at 1 and
``scan_en`` at 0) are neither constrained nor checked by the block's sign-off, so the chip's test flow must time
them if it uses them.

Figures
-------

The figures come from release 1.4's release run (``runs/release_1_4.rst``, Second layout): ``make signoff`` in a
fresh clone of commit 2a5b93a, with the project's own scripts beside it. Earlier releases' figures are in
``runs/release_1_3.rst`` to ``runs/release_1_0.rst``. Setup is at SS and hold at FF. Figures that rest on the
macros' Liberty are estimates, because that view is typical only.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gbx_port``
     - ``klaipeda_gbx``
     - Run
   * - setup slack, worst of func and shift
     - +33.6 ps
     - +83.2 ps
     - sign-off slack
   * - hold slack at FF, worst of func and shift
     - +8.8 ps
     - +8.0 ps
     - sign-off slack
   * - flat timing across both levels, function mode
     -
     - setup +45.5 ps at SS, hold +10.1 ps at FF
     - own flat timing script
   * - core_clk insertion from the pin, block-wide
     -
     - 446.3 ps
     - own clock script
   * - core_clk skew
     - 38.2 ps
     - 62.5 ps block-wide
     - own clock script
   * - trunk arrivals at the four partition clock pins
     -
     - 5.2 ps apart at SS
     - own trunk script
   * - SerDes clock insertion, worst
     -
     - 323.3 ps (lrx)
     - own clock script
   * - static IR drop, worst rail
     - 0.23% (1.64 mV)
     - 1.22% (8.51 mV, VDD)
     - sign-off ir
   * - power in the workload
     - 19.75 mW
     - 227.39 mW
     - sign-off power
   * - spare cells
     - 630 in 42 modules
     - 345 in 23 modules
     - spare check
   * - line-side throughput, 4 ports
     -
     - 849.81 Gb/s
     - sign-off bench

Hand-off views
--------------

Every view is written from the routed database of its level (``6_final``) by ``make views-gbx_port`` and
``make views-klaipeda_gbx``, which run ``flow/views.tcl`` in sessions of their own. Each corner has one session for
its timing model and parasitics, and each mode one session for its constraints, because a timing model written with
several corners loaded takes the slow corner's clock-to-output. The views land in ``build/<level>/views/``. Release 1.4's views are written
the same way by ``make views`` into ``build/<level>_1_4/views/``, release 1.3's by ``make views-1.3``, release 1.2's by
``make views-1.2`` and release 1.1's by ``make views-1.1``.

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
     - ``write_abstract_lef -bloat_occupied_layers`` in the SS session, opened in the top's keep-out, where the
       top's own shapes come from an abstract written without bloating (``flow/keepout_lef.tcl``)
   * - DEF
     - ``<level>.def``
     - ``write_def`` in the SS session, because the DEF of the final stage lacks the routing blockages
   * - Liberty
     - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model`` in the session of the corner, from ``func.sdc`` (release 1.2's port:
       ``func_1_2.sdc``) without its ``set_driving_cell`` lines
   * - netlist
     - ``<level>.v``
     - copy of the routed netlist
   * - SPEF
     - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted afresh in the session of the corner
   * - SDC
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - ``write_sdc`` after the mode's SDC is read with the SS parasitics

``make views-klaipeda_gbx`` holds the top's LEF and DEF to the keep-out of the placement table with
``tests/check_keepout.py``.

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

The views of release 1.0 come from its release run (``runs/release_1_0.rst``), and ``make views-1.0`` builds them.
``make views`` builds those of release 1.4 into ``build/gbx_port_1_4/views/`` and ``build/klaipeda_gbx_1_4/views/``.

The macros' Liberty is typical only, so timing that passes through them is an estimate in every view. The top's SDC
gives the SerDes data budgets against the clock pins (450 ps after the edge for receive, 450 ps before it for
transmit), and these must hold at the SerDes side of the integration.

Changes in release 1.1
----------------------

Release 1.1 adds bits 10 to 12 of each port's ``STICKY`` register (interface specification, Registers). The port is
changed by an engineering change on its routed database: 252 cells, eight of them registers, are placed in free
sites of the released layout, no released cell is moved, removed or resized, and only the changed nets are routed
again. The eight registers hang on leaves of the released core clock tree and join the port's ``core_clk`` chain
``16p+8``, which holds the registers that they sit beside, so that chain grows from 1,047 to 1,055 flip-flops. The
other chains keep the lengths of the table in the Test section.
The top is not changed: its netlist, placement, clock tree, wires, pins and outline are those of release 1.0.

For chip integration:

.. list-table::
   :header-rows: 1

   * - View
     - Port (``gbx_port``)
     - Top (``klaipeda_gbx``)
   * - LEF
     - unchanged
     - unchanged: pins, obstructions and the open keep-out are those of release 1.0
   * - DEF
     - new cells and wires inside the outline
     - unchanged
   * - netlist
     - new cells
     - unchanged, since the port is a cell of it
   * - GDS
     - new cells and wires
     - new, because it merges the changed port four times
   * - Liberty
     - new: the arcs change slightly, the pins are the same
     - new: the arcs through the ports change slightly, the pins are the same
   * - SPEF
     - new
     - unchanged
   * - SDC
     - the reference registers of the port budgets change, the budgets do not
     - unchanged

Nothing changes at the top's pins, in its clocks, resets, modes, power pins or test ports, or in any latency. A chip
that integrated release 1.0 takes the new GDS and Liberty views and, for the new bits, its software may read and clear
``STICKY`` bits 10 to 12.


Changes in release 1.2
----------------------

Release 1.2 has the function of release 1.1. The receive words are now captured on the falling edge of their
SerDes clock inside the port (specification, Receive capture), which takes the hold buffers off the receive inputs,
and both levels are laid out anew from the RTL on release 1.0's floorplan: the same outlines, pins, partition and
macro placement, PLL keep-out and core clock trunk. Every word at every pin keeps the edge that release 1.1 gives
it, so no latency, budget or reset behaviour changes at the top's ports (interface specification, Clocks and
resets). Inside the top, a port's ``dsk_wr_data_<l>`` can differ from release 1.1's while ``dsk_wr_valid_<l>`` is
low, after an hrx reset alone (interface specification, First word after a reset), and the deskew takes no word from
it.

For chip integration:

.. list-table::
   :header-rows: 1

   * - View
     - Port (``gbx_port``)
     - Top (``klaipeda_gbx``)
   * - LEF
     - unchanged
     - pins, size and the open keep-out unchanged; a few obstruction shapes at the keep-out's west edge follow the
       new routing
   * - DEF, netlist, GDS, SPEF
     - new
     - new; the ports, macros, clock gates and trunk buffers stand where they stood
   * - Liberty
     - new arcs, the same pins
     - new arcs, the same pins
   * - SDC
     - function adds 56.5 ps of setup uncertainty to the half-cycle paths of the receive clocks, for their duty
       cycle; shift leaves the scan flip-flops' data inputs out, since scan_en holds them on their scan inputs
     - function unchanged; shift as for the port

Two rules are new. The receive clocks (``hrx_clk_<l>`` and ``lrx_clk_<p>``) must keep a duty cycle of 45% to 55%,
because the receive words and the FIFOs' entry enables are now half-cycle paths. In shift, ``scan_en`` must change
no later than 4 ns after a rising edge of ``scan_clk``, as the scan inputs do, because the hrx and lrx entries and
the lrx pin register shift on the falling edge. Each port chain that holds such registers shifts them first and ends
on a rising-edge register:

.. list-table::
   :header-rows: 1

   * - Bits
     - Domain
     - Flip-flops a chain (release 1.2)
     - Of them on the falling edge
   * - ``16p`` to ``16p+8``
     - ``core_clk``
     - 1,047 to 1,048
     - 0
   * - ``16p+9``, ``16p+10``
     - ``hrx_clk_0``, ``hrx_clk_1``
     - 970
     - 960
   * - ``16p+11``
     - ``htx_clk``
     - 255
     - 0
   * - ``16p+12`` to ``16p+14``
     - ``lrx_clk``
     - 725
     - 720
   * - ``16p+15``
     - ``ltx_clk``
     - 253
     - 0

The top's own chains (bits 64 to 71) keep their registers. A chip that integrated release 1.1 takes every view of
release 1.2, updates its scan chain lengths and checks the two rules above.

Changes in release 1.3
----------------------

Release 1.3 has the function of release 1.2, laid out anew from the same netlists on release 1.0's floorplan: the
same outlines, pins, partition and macro placement, PLL keep-out and core clock trunk. Both levels now carry spare
modules for metal-only changes (specification, Spare cells), 42 in each port and 23 in the top, fixed in place with
every input tied and every output open. No scan chain, clock tree, pin or budget changes for them, and no view of
release 1.2's changes its pins.

For chip integration:

.. list-table::
   :header-rows: 1

   * - View
     - Port (``gbx_port``)
     - Top (``klaipeda_gbx``)
   * - LEF
     - unchanged
     - pins, size and the open keep-out unchanged; obstruction shapes follow the new routing
   * - DEF, netlist, GDS, SPEF
     - new, with the spare cells (``spare_<module>_<role>``, FIXED)
     - new, with the spare cells; the ports, macros, clock gates and trunk buffers stand where they stood
   * - Liberty
     - new arcs, the same pins
     - new arcs, the same pins
   * - SDC
     - unchanged from release 1.2
     - unchanged from release 1.2

The deskew macros keep their 40 ps clock lead, and the top's registers that take the ports' deskew words no longer
lead (specification, Skew budget). A chip that integrated release 1.2 takes every view of release 1.3. Its scan
chains and patterns are unchanged, since no spare register is in a chain.

A later functional fix reaches the spares by changing metal and vias alone. The fix is synthesized and mapped onto
spare cells by hand or by script, each spare's inputs are moved from its module's tie nets (``spare_<module>_low``
and ``spare_<module>_high``) to the driving nets, its output is wired to the loads, and only the touched nets are
routed again. A spare register's clock pin moves to the nearest leaf net of its clock. The base layers of release
1.3's final database must stay as they are, which the sign-off command's ``[frozen]`` check with ``base_layers``
shows. ``make rehearsal-1.3`` does this once on a copy of the routed port, with two spare inverters put in series on
one net, and passes that check with equivalence and structure (``runs/release_1_3.rst``, Metal-only rehearsal).

Changes in release 1.4
----------------------

Release 1.4 mends five faults of the marker lock, the deskew and the flush of a stopped port, and both levels are laid
out anew with release 1.3's flow, floorplan and spare plan, and with layout constraints that keep each idle scan
input within its function-mode bound (Test). The interface specification states the rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Section of the interface specification
   * - a host or line marker is judged on its lane symbols as well, so an alignment one or two symbols off is lost
     - Marker lock, Host-bound path
   * - the line's lane order is confirmed by the lane symbols of the confirming marker
     - Host-bound path
   * - a dwell that a smaller ``AM_PERIOD`` has left behind ends on one of its next two words
     - Marker search
   * - markers written while the deskew is idle are start candidates until the next restart
     - Deskew
   * - ``dsk_rd_flush`` stays high while the port is not active, so a closed port takes it when its gate reopens
     - Deskew

For chip integration:

.. list-table::
   :header-rows: 1

   * - View
     - Port (``gbx_port``)
     - Top (``klaipeda_gbx``)
   * - LEF
     - pins and size unchanged
     - pins, size and the open keep-out unchanged; obstruction shapes follow the new routing
   * - DEF, netlist, GDS, SPEF
     - new
     - new; the ports, macros, clock gates and trunk buffers stand where they stood
   * - Liberty
     - new arcs, the same pins
     - new arcs, the same pins
   * - SDC
     - unchanged from release 1.2
     - unchanged from release 1.2

A lane or line whose stream slips by a symbol now loses its lock after three bad markers and locks again at the
new place, where release 1.3 kept the old alignment and reported nothing. A chip that integrated release 1.3 takes
every view of release 1.4, and its scan patterns must be made again from release 1.4's netlists.
