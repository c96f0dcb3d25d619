Trunk and gate report
=====================

The figures come from the release databases of commit 911bfa4 (``release_1_0.rst``), as the own checks of that
run's ``make signoff`` printed them. The trunk and gate arrivals are from ``signoff/checks/trunk.py``, the
insertion and skew from ``signoff/checks/clock_tree.py`` and the gate enables from ``signoff/checks/gate_timing.py``.
Each script reads the routed netlists of both levels with their parasitics from the flow (``6_final.v`` and
``6_final.spef`` of each level) and times one corner a session, flat across the hierarchy.

Arrivals
--------

core_clk arrivals from the die's ``core_clk`` pin, in ps. The requirement binds the four partition clock pins to
within 25 ps of each other.

.. list-table::
   :header-rows: 1

   * - Pin
     - SS
     - FF
   * - ``u_port_0/core_clk``
     - 207.9
     - 118.0
   * - ``u_port_1/core_clk``
     - 210.0
     - 119.6
   * - ``u_port_2/core_clk``
     - 208.1
     - 117.9
   * - ``u_port_3/core_clk``
     - 205.9
     - 116.4
   * - spread of the four (limit 25)
     - 4.1
     - 3.2
   * - ``u_gate_port_0.u_icg``
     - 100.8
     - 53.7
   * - ``u_gate_port_1.u_icg``
     - 100.7
     - 53.6
   * - ``u_gate_port_2.u_icg``
     - 100.3
     - 53.2
   * - ``u_gate_port_3.u_icg``
     - 100.6
     - 53.5
   * - ``u_gate_group_0.u_icg``
     - 144.4
     - 79.2
   * - ``u_gate_group_1.u_icg``
     - 169.9
     - 95.0
   * - spread of the six gates
     - 69.6
     - 41.8

The four port gates lie within 0.5 ps of each other. The two group gates are reached later, through the buffers that
place the macro groups' trees in the ports' window, so the six gates spread over 69.6 ps at SS. No limit applies to
the gates' own arrivals: the 25 ps holds at the partition pins, and the gates' timing is judged by their enables
below.

Insertion and skew
------------------

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Measured
     - Limit
   * - core_clk insertion to the latest sink, block-wide
     - 452.1 ps
     - 595 ps
   * - core_clk skew, block-wide
     - 77.9 ps
     - 100 ps
   * - core_clk skew in each port
     - 20.1 ps
     - 80 ps
   * - core_clk skew in the top, macros included
     - 59.2 ps
     - 80 ps
   * - SerDes clock insertion, worst (lrx_clk_1)
     - 249.5 ps
     - 350 ps
   * - SerDes clock skew, worst (lrx_clk)
     - 8.6 ps
     - 80 ps

Gate enables
------------

Setup and hold slack at the ``ENA`` pin of each regional gate, in ps.

.. list-table::
   :header-rows: 1

   * - Gate
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``u_gate_port_0``
     - 440.6
     - 409.8
     - 679.4
     - 228.3
   * - ``u_gate_port_1``
     - 458.6
     - 394.2
     - 687.2
     - 221.2
   * - ``u_gate_port_2``
     - 460.2
     - 392.0
     - 687.5
     - 220.5
   * - ``u_gate_port_3``
     - 437.3
     - 413.3
     - 678.2
     - 229.7
   * - ``u_gate_group_0``
     - 495.7
     - 369.5
     - 709.9
     - 202.6
   * - ``u_gate_group_1``
     - 511.5
     - 356.8
     - 721.8
     - 192.8

::

   PASS clock_tree_flat 47 figures within limits at SS, closest core_clk skew block-wide 77.9 ps of 100
   PASS trunk 4.1 ps between partition clock pins at SS
   PASS gate_timing worst hold slack 192.8 ps at FF (u_gate_group_1.u_icg/ENA)
