First bench runs on the RTL
===========================

The ten runs of the top-level testbench were run through the sign-off command's bench check on the first complete
RTL. Eight passed and two failed, each on a design fault.

``test=reset_serdes`` held ``ltx_rst_n_3`` low for 416 ns, longer than a marker period. ``DESKEW_RESTART`` of port
3 read overrun and transmit, where transmit alone was expected, and the line restarted from a marker pair that had
been written before the reset ended. The deskew had re-armed during the reset and started a pair that the line FIFO
could not take, so the words waited in the rings until they overran. With a 40 ns reset the same fault showed as a
start 29.2 ns after the marker against a bound of 25.9 ns. ``dsk_rd_error`` is now held high for the whole ltx reset,
and the band arms only while it is low.

``test=gate`` closed the south group's gate. ``DESKEW_RESTART`` of ports 2 and 3 stayed zero for 300 cycles and the
inactive bit appeared only after the gate reopened, because the band that reports it runs on the stopped clock. The
register block now sets the bit from the ungated clock when a group closes on an armed or running band, and reads the
state of a port that is not active as idle.

.. list-table::
   :header-rows: 1

   * - Runs
     - Passed
     - Failed
     - bench_line_gbps
   * - first RTL
     - 8 of 10
     - reset_serdes, gate
     - 850.19
   * - after both fixes
     - 10 of 10
     -
     - 850.19

Coverage, mutants and gate-level runs were not part of these runs.
