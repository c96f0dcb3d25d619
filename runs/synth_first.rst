First synthesis of the port
===========================

The first synthesis of ``gbx_port`` (slow corner, LVT and RVT, registers kept by name) gave 41,714 cells at 10
boundary candidates and 41,234 at 5, against the planned 27,000. The aligner moved the count by under 500 cells.
Flip-flop storage of the five asynchronous FIFOs made most of the rest: 9,600 storage bits, each with a write-enable
multiplexer, and 13,766 flip-flops in all.

Five candidates is the value nearest 27,000, so it became the RTL default (the specification, section Sizes).

The storage was then clock-gated, one gate per FIFO entry (48 gates), which removed the enable multiplexers.

.. list-table::
   :header-rows: 1

   * - Port netlist
     - Cells
     - Flip-flops
     - Area (um2)
     - Worst slack (ps)
   * - enable multiplexers
     - 45,754
     - 13,766
     - 7,278.5
     - -85.2
   * - entry clock gates
     - 30,806
     - 13,766
     - 5,799.9
     - -29.9

The figures are the synthesis estimate with ideal clocks and wires by fan-out. The baseline differs from the first
count because the RTL had changed in between. The worst paths were then the marker-lock period counter (-85 ps,
control logic through an OR tree into a 20-bit increment), the line-lock counter (-74 ps, an enable with 26 loads)
and the aligner's set select. Flags computed a cycle early, counters split in halves and one-hot shift selects took
the worst slack to +19.8 ps with no negative path.

The port stays 25% over the planned cell count (33,614 cells after the path fixes, 14,186 flip-flops), and the
difference is listed as open in the README.
