Interface
=========

Klaipeda-GBX converts eight host lanes of 120-bit SerDes words into four line lanes of 240-bit words and back. This
document specifies what is seen at the ports of the top ``klaipeda_gbx`` and of the port partition ``gbx_port``, and
at every register, fully enough to build a checking model from. Numbers that a bench needs are given here once.

Framing
-------

A symbol is 10 bits. Symbol ``k`` of a word occupies bits ``10k+9`` to ``10k``, and symbol 0 is the earliest. Within
a symbol, bit 0 is the earliest bit. A host lane is therefore a bit stream in which bit ``i`` of word ``w`` is stream
bit ``120w + i``. The symbol boundary of a host lane may sit at any bit offset (0 to 9) and the marker block at any
symbol position, and both are found by the line-bound path.

A host lane carries four FEC lanes, interleaved symbol by symbol. Counting symbols from the first symbol of a marker
block, symbol ``j`` belongs to FEC lane ``j mod 4``.

Marker block
~~~~~~~~~~~~

Every marker period, a host lane carries one marker block of 12 symbols, three for each of its FEC lanes:

.. list-table::
   :header-rows: 1

   * - Block symbols
     - Content
   * - 0 to 3
     - ``AM0`` = 10'h2D1
   * - 4 to 7
     - ``AM1`` = 10'h0E6
   * - 8 to 11
     - lane symbol ``LS(n)`` of FEC lane ``n``

``LS(n)`` = ``{4'b1001, ~n[2:0], n[2:0]}``. On the lower host lane of a port (host lane ``2p``, ``hrx_data_0`` of the
partition) the FEC lanes are numbered 0 to 3, so block symbol ``8+f`` is ``LS(f)``. On the upper host lane (``2p+1``)
they are numbered 4 to 7, so block symbol ``8+f`` is ``LS(f+4)``. The 8 symbols ``AM0`` and ``AM1`` are the fixed part
of the marker.

The marker period ``P`` is the number of host words from the first word of one marker block to the first word of the
next, held in the port register ``AM_PERIOD``. Its reset value is the production period, 16,384 words. Values from
256 to 1,048,575 are supported. A shorter period can put two marker pairs inside the deskew window (124 entries), and
the deskew may then pair the wrong markers.

Line word
~~~~~~~~~

Toward the line, symbol ``2k`` of a line word is symbol ``k`` of the port's lower host lane, and symbol ``2k+1`` is
symbol ``k`` of the upper host lane, both after alignment and deskew. Each line word carries one word of each host
lane, and a marker block of each host lane lies in the same line word, starting at line symbol 0. The line marker
block is therefore 24 symbols: ``AM0`` eight times, ``AM1`` eight times, then ``LS(0)``, ``LS(4)``, ``LS(1)``,
``LS(5)``, ``LS(2)``, ``LS(6)``, ``LS(3)``, ``LS(7)``. Its first 16 symbols are the fixed part of the line marker.

Line receive words arrive symbol-aligned (bit 0 of ``lrx_data`` is bit 0 of a symbol), with the line marker block at
any symbol position 0 to 23 and either host lane on the even symbols. The host-bound path finds both.

Line-bound path
---------------

Per host lane, the port moves each word into the core clock, finds the symbol boundary and the marker block, shifts
the stream so that every marker block starts at symbol 0 of a word, and locks the marker. Both aligned lanes go to the
top's deskew buffer, which starts them at a pair of markers and reads them in lockstep. The port interleaves the pair
into a line word and sends it on the line clock.

Marker search
~~~~~~~~~~~~~

While a lane is not locked, its aligner searches the word pair (previous and current valid word, 240 bits) for the
fixed part of the marker at every symbol position 0 to 11 of the previous word and at each bit offset of the current
candidate set. The search takes exact matches only. ``BOUNDARY_CANDIDATES`` (``C``, 5 to 10, set in the RTL) offsets
are tested per cycle. At ``C`` = 10 there is one set, offsets 0 to 9. Below 10 there are ``ceil(10/C)`` sets of ``C``
consecutive offsets, the last one wrapping to offset 0. The search dwells on one set for ``P + 1`` valid words before
it moves to the next, so a marker is never missed because of the cycle on which it falls.

A search, and the sighting that ends it, take ``P`` from ``AM_PERIOD`` as it reads at the time, also when the search
starts after a write that a lock had not yet taken at an expected marker. A dwell that has already taken ``P + 1``
words when a write makes ``P`` smaller ends on one of its next two valid words.

A match is a sighting. It sets the lane's bit offset and symbol position, and from the next valid word on, the lane's
output words are shifted so that the sighted marker block starts at symbol 0. The lane then expects the next marker
exactly ``P`` words after the sighted one.

Marker lock
~~~~~~~~~~~

A marker at an expected position is good when at most 2 of its 8 fixed symbols differ from ``AM0`` or ``AM1`` (any
number of bit errors in one symbol count as one) and at most 2 of its 4 lane symbols differ from both ``LS(f)`` and
``LS(f+4)``, where ``f`` is the symbol's FEC lane. A marker seen one symbol early or late has 2 fixed symbols wrong and
every lane symbol wrong, so it is bad. The first expected marker after a sighting confirms it and gives
lock if it is good, and returns the lane to search otherwise. While locked, every expected marker is checked. Three
bad markers in a row end the lock and return the lane to search. A bad marker that does not end the lock is still
flagged as a marker, so a single corrupted marker never disturbs the deskew pair.

Lock therefore takes at most two marker periods at ``C`` = 10 and at most ``ceil(10/C) + 1`` periods below 10 (three
at ``C`` = 5), plus the pipeline, counted from the first valid word after search starts.

From release 1.1, every bad marker while locked sets the lane's bit in ``STICKY`` (bit 10 for lane 0, bit 11 for
lane 1). The third bad marker in a row sets it on the same core edge as the lane's lock-lost bit. A marker that is
judged while a sighting waits for confirmation sets neither. The line lock sets bit 12 by the same rule.

Deskew
~~~~~~

Each host lane's aligned words are written into a 128-entry ring in the top. The words carry tags: bit 120 flags the
first word of a marker block, and bits 127 to 121 hold the word's index within its marker period, modulo 128 (0 on a
marker word). The deskew of a port has three states:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves when
   * - idle
     - not armed
     - both lanes are locked, the port is active and ``dsk_rd_error`` is low: to armed
   * - armed
     - waiting for a marker pair
     - a marker is written on one lane while the other lane's last marker since the last restart was written at
       most 124 of that lane's entries earlier (or in the same cycle): to running
   * - running
     - both lanes read in lockstep
     - a restart cause: to idle

When running starts, both read pointers are set to the two markers' entries. The pair is then read, one entry of
each lane per cycle, whenever both rings hold an entry and the port's ``dsk_rd_ready`` is high. An entry is never read
in the cycle in which it is written.

The port is active when its gate and its macro group's gate are both enabled. The activity is registered on the
ungated core clock one cycle after the enable register, so that the last word launched before the port's gate closes
is taken exactly once, and the port's frozen outputs are ignored while the gate is closed and in the first cycle after
it reopens.

The bands of both ports of a macro group stop while the group's gate is closed. ``DESKEW_STATE`` reads idle for a port
that is not active, and the decoder sets the port's inactive bit in ``DESKEW_RESTART`` when the group's gate closes
while the band is armed or running. The band itself restarts when the gate reopens, and sets the bit again then. ``dsk_rd_valid`` is masked by the same
activity, so that a port whose group's gate is closed takes the band's last pair once and never its frozen copies.

Restart causes, each of which sets its bit in ``DESKEW_RESTART`` (see Registers):

.. list-table::
   :header-rows: 1

   * - Cause
     - Condition
   * - overrun
     - a word is written to a ring that holds 128 entries
   * - pair
     - the words read together differ in their marker flag or index
   * - lock
     - either lane's lock is low while armed or running (this includes an hrx reset or hrx FIFO overflow)
   * - inactive
     - the port is not active while armed or running
   * - transmit
     - the port reports ``dsk_rd_error`` while armed or running: an ltx reset, or an ltx FIFO overflow or underflow

A restart empties both rings, raises ``dsk_rd_flush`` to the port, which resets ``gbx_ltx_fifo`` from its core side,
and returns the deskew to idle. ``dsk_rd_flush`` is high for one cycle, or for as long as the port is not active, so
that a port whose gate is closed takes the flush on its first core edges after the gate reopens. Words written while
idle or armed are kept in the ring only as candidates for the start and are never read from before the start. Markers
written before a restart are never candidates.

When a port's gate reopens while its SerDes clocks ran, the deskew arms on the lock that the port's outputs held
through the closure, and then restarts with causes lock and transmit as the port's lanes see their hrx FIFOs'
overflow and its line FIFO reports the underflow of the closure. ``DESKEW_RESTART`` therefore holds the port's
lock, inactive and transmit bits after such a reopen.

Line transmit FIFO
~~~~~~~~~~~~~~~~~~

``gbx_ltx_fifo`` holds 16 line words. Its read side starts once its synchronized fill reaches 2, and then reads on
every ``ltx_clk`` edge. Reading an empty FIFO after the start is an underflow. The write side drives ``dsk_rd_ready``
low while the fill it sees (its write pointer less the synchronized read pointer) is 10 or more. A word that arrives
with 16 entries full is dropped as an overflow. Both are reported as a one-cycle ``dsk_rd_error`` and set a sticky
bit. ``dsk_rd_error`` is also held high for as long as the port's ltx reset is asserted, as seen through its
synchronizer, so that the deskew can't start a pair that the FIFO would not take. The stop
level is derived in the specification, section Line transmit FIFO.

Until its read side has started, and while in reset, ``ltx_data`` is all zeros.

Host-bound path
---------------

``gbx_lrx_fifo`` (8 line words) moves line words into the core clock. ``gbx_line_lock`` searches each word pair
(480 bits) for the fixed part of the line marker at every symbol position 0 to 23, with an exact match, and takes the
lane order from bit 2 of the lane number in the symbol that follows the fixed part. Lock follows the rule of Marker
lock, with a period of ``AM_PERIOD`` line words: the first expected marker confirms, and three bad ones in a row end
the lock. A line marker is good when at most 4 of its 16 fixed symbols differ and at most 4 of its 8 lane symbols
differ from those of the sighted lane order. A line marker seen one or two symbols off is therefore bad, and a
sighting whose lane order came from a wrong bit is not confirmed and returns the line to search.

Once a marker is sighted, ``gbx_demux`` shifts the stream so that the line marker block starts at symbol 0 and sends
the even symbols to the host lane whose lane numbers are 0 to 3 (``htx_data_0``) and the odd symbols to the other.
``gbx_htx_fifo`` (8 words of both host lanes) starts reading at a synchronized fill of 2 and then reads on every
``htx_clk`` edge. A loss of line lock resets ``gbx_htx_fifo`` from its core side. While it is in reset or not yet
started, ``htx_data_0`` and ``htx_data_1`` are all zeros. Words are written into it only while the line is locked
(from the confirming marker on). When a port's gate reopens while its SerDes clocks ran, the line lock keeps its
lock for the first core cycles, so up to two further line words (those that followed the last word sent before the
closure) reach ``htx_data`` before the lock sees the overflow of ``gbx_lrx_fifo``, returns to search and resets
``gbx_htx_fifo``.

Latency
-------

From the host FIFO read to the line FIFO write, a word takes at most 14 core cycles, not counting the time it is held
in a ring for deskew. The stages are listed in the specification, section Latency.

The count is taken in ``core_clk`` edges. It starts at the edge that loads a host word into the read register of
``gbx_hrx_fifo`` and ends at the edge that writes the line word carrying it into ``gbx_ltx_fifo``. An aligned word is
shifted out of two consecutive host words, and is counted from the read of the first of them, so the wait for the
second is included. The deskew hold is the number of edges from the macro write of the word's ring entry to its
macro read, less one, because an entry can be read on the edge after its write at the earliest. A word read from
its ring on that edge is counted with no hold. Each line word carries one word of each host lane, and each of the
two is counted on its own.

At the ports, a host word is loaded into the read register of ``gbx_hrx_fifo`` on the third ``core_clk`` edge after
the ``hrx_clk`` edge that samples it, at every phase. A line word is launched on ``ltx_data`` on the fourth to sixth
``ltx_clk`` edge after the ``core_clk`` edge that writes it into ``gbx_ltx_fifo``, depending on the phase of
``ltx_clk``, both for the first word after a deskew start with ``ltx_clk`` running and for every later word. The start
after an ltx reset is given in First word after a reset. These figures come from the latency probe runs of
``make doc-probes``, on 16 phase sets.

Clocks and resets
-----------------

All clocks are mutually asynchronous. ``ltx_clk_<p>`` must be frequency-locked to the host lanes of port p, and
``htx_clk_<p>`` to ``lrx_clk_<p>``. Each clock domain has its own active-low reset, asserted asynchronously and
released two clock edges after its input rises. No port accepts a transfer while the logic behind it is in reset:
such words are dropped. Registers take their reset values on their clock's edges, so each reset must be held for at
least two edges of its clock. A domain whose clock stops keeps its last state, and a clock may be stopped once its
domain is in reset (as in standby).

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - What is seen
   * - ``core_rst_n``
     - ``cfg_in_ready`` and ``cfg_out_valid`` fall at once. All core logic, every register and every FIFO returns to its reset state (the
       FIFOs' other sides are reset by the carried reset). Deskew goes idle without setting a restart bit. After the
       release the decoder discards input through the next word marked last (see Configuration).
   * - ``hrx_rst_n_<l>``
     - host lane l's FIFO empties on both sides and its aligner returns to search. Its lock falls, so the port's
       deskew restarts with cause lock. The other lane of the port keeps its lock.
   * - ``lrx_rst_n_<p>``
     - the line FIFO empties and the line lock is lost, which resets the host transmit FIFO: ``htx_data_*`` of the
       port fall to zeros until the line locks again.
   * - ``htx_rst_n_<p>``
     - the host transmit FIFO empties on both sides and ``htx_data_*`` are zeros. After the release it refills and
       starts again at a fill of 2. Line lock is unaffected.
   * - ``ltx_rst_n_<p>``
     - the line transmit FIFO empties on both sides and ``ltx_data`` is zeros. The port holds ``dsk_rd_error`` high
       while the reset lasts, so the deskew restarts with cause transmit, stays idle, and runs again from the first
       marker pair after the release.

A FIFO whose core side is reset by logic (a deskew restart, a loss of line lock) resets its other side in the same
way, and comes back empty.

An hrx or lrx FIFO that overflows (a word arrives while it holds 8) drops the word. The lane's aligner, or the line
lock, then returns to search, and the overflow bit in ``STICKY`` is set.

First word after a reset
~~~~~~~~~~~~~~~~~~~~~~~~

Each side of a FIFO leaves reset some edges after the two-edge release of its domain, because a carried reset is held
until the far side's pointer is seen reset. The rules below fix the words that are taken and sent. They hold from
release 1.1 and for release 1.2, and a figure that differs in release 1.2 is given for each release.

Edges are counted on the named clock from the rise of the reset input, and edge 1 is the first rising edge after the
rise. A receive word is numbered by the rising edge at which it is on the pins, so word n is launched after edge
n-1 and sampled at edge n. A transmit word is numbered by the edge that launches it. For ``core_rst_n`` the SerDes
side counts from the second ``core_clk`` edge after the rise, at which the port's core synchronizer releases.

.. list-table::
   :header-rows: 1

   * - Reset released alone
     - Clock counted
     - First word taken
     - Words dropped
   * - ``hrx_rst_n_<l>``
     - ``hrx_clk_<l>``
     - word 5, by the host receive FIFO
     - 1 to 4
   * - ``core_rst_n``
     - ``hrx_clk_<l>``, from the second ``core_clk`` edge
     - word 3, by the host receive FIFO
     - 1 and 2
   * - ``lrx_rst_n_<p>``
     - ``lrx_clk_<p>``
     - word 7, by the line receive FIFO
     - 1 to 6
   * - ``core_rst_n``
     - ``lrx_clk_<p>``, from the second ``core_clk`` edge
     - word 7, by the line receive FIFO
     - 1 to 6

Counted from the rise of ``core_rst_n`` itself, the first word taken is therefore ``hrx_clk`` word 3, 4 or 5 and
``lrx_clk`` word 7, 8 or 9, depending on the phase of the clocks. The read side of either FIFO is out of reset before
its first word arrives, so the first word taken is the first word that reaches the aligner or the line lock, and every
later word follows in order. A word presented in the first cycle after the domain's reset ends (edge 3) is dropped
like the words before it.

The words taken are the same in both releases, and so are the edges at which the pointers move. The line receive
FIFO writes word n into its entry at ``lrx_clk`` edge n+1 in release 1.1 and at the falling edge just before edge
n+1 in release 1.2, and its pointer moves at edge n+1 in both. The host receive FIFO writes word n at edge n in
release 1.1 and at the falling edge just before edge n in release 1.2, and its pointer moves at edge n in both.

Because of the earlier write, a receive FIFO's read data can differ between the releases while its read valid is
low, in the first cycles after a reset. In the host receive FIFO, a reset asserted between that falling edge and the
next rising edge leaves the entry written in release 1.2 and not in release 1.1, and the FIFO's read register shows
that entry until the first word taken. In the line receive FIFO, the entry enable is cleared only at a rising edge,
so both releases write the entry, and release 1.2's read register can show it one core cycle sooner. No word is
taken from either, and the first word taken and every later word are the same in both releases. Where the lane's
aligner holds a shift from an earlier lock, the host receive difference reaches ``dsk_wr_data_<l>`` of the port
partition while ``dsk_wr_valid_<l>`` is low. The top writes the deskew buffer only on valid, so no top output
differs.

After ``htx_rst_n_<p>`` rises, the read side of the host transmit FIFO is out of reset from ``htx_clk`` edge 7. The
write side is out of reset from the seventh ``core_clk`` edge after ``htx_clk`` edge 2, which is ``core_clk`` edge
8, 9 or 10 after the rise, depending on the phase. While the line is locked, the write side takes every line word
that reaches it from that edge on and drops the words before. The read side sends its first word on the third
``htx_clk`` edge after the ``core_clk`` edge that writes the second word, and no earlier than ``htx_clk`` edge 7.
That first word is the first line word taken, and ``htx_data_0`` and ``htx_data_1`` are zeros before it. With
``htx_clk`` running, the write side starts after the read side, so the first word comes from the fill rule. The edges
are the same in both releases.

If ``htx_clk`` stops after its second edge and before its seventh while the line is locked, the write side starts as
above and fills the FIFO. It takes 8 words and then drops every word that reaches it while it sees 8 entries held,
and each drop is an htx overflow in ``STICKY``. Edges of ``htx_clk`` are counted as the clock makes them, so when it
runs again the read side sends the first word taken on ``htx_clk`` edge 7, or on the third edge after the restart if
that is later. The 8 words taken are sent in order on consecutive edges. A read frees its entry for the write side
from the third ``core_clk`` edge after the ``htx_clk`` edge that makes it, so the words dropped are every word that
reaches the write side from the ninth on, before the third ``core_clk`` edge after the first read. The next word on
``htx_data`` is the first word taken after that. Reads and writes then run at the same rate, so the FIFO stays full,
and a later word is dropped by the same rule whenever it reaches the write side before the read that frees its entry.
This holds until the next htx or core reset or loss of line lock. The figures are the same in both releases.

After ``ltx_rst_n_<p>`` rises, ``dsk_rd_error`` falls at the third ``core_clk`` edge after ``ltx_clk`` edge 2, and
the read side of the line transmit FIFO is out of reset from ``ltx_clk`` edge 5. A pair taken on ``dsk_rd_valid`` is
written into the FIFO at the next ``core_clk`` edge. ``ltx_data`` stays all zeros until the read side sends its first
word, on the fourth ``ltx_clk`` edge after the ``core_clk`` edge that writes the second pair and no earlier than
``ltx_clk`` edge 6. Because the deskew starts from the first marker pair after the release, that word carries the
line marker block at symbol 0, and the pairs after it follow on consecutive edges. The figures are the same in both
releases.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock (1.0 GHz) and its reset
   * - ``hrx_clk_<l>``, ``hrx_rst_n_<l>``
     - in
     - 1
     -
     - host receive clock and reset, l = 0 to 7
   * - ``hrx_data_<l>``
     - in
     - 120
     - ``hrx_clk_<l>``
     - host receive word, one on every rising edge, valid 450 ps after it
   * - ``htx_clk_<p>``, ``htx_rst_n_<p>``
     - in
     - 1
     -
     - host transmit clock and reset, p = 0 to 3
   * - ``htx_data_<l>``
     - out
     - 120
     - ``htx_clk_<l/2>``
     - host transmit word, due 450 ps before the edge
   * - ``lrx_clk_<p>``, ``lrx_rst_n_<p>``
     - in
     - 1
     -
     - line receive clock and reset
   * - ``lrx_data_<p>``
     - in
     - 240
     - ``lrx_clk_<p>``
     - line receive word, symbol-aligned
   * - ``ltx_clk_<p>``, ``ltx_rst_n_<p>``
     - in
     - 1
     -
     - line transmit clock and reset
   * - ``ltx_data_<p>``
     - out
     - 240
     - ``ltx_clk_<p>``
     - line transmit word
   * - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_in_last``
     - in
     - 1, 32, 1
     - ``core_clk``
     - configuration input stream
   * - ``cfg_in_ready``
     - out
     - 1
     - ``core_clk``
     - low during core reset
   * - ``cfg_out_valid``, ``cfg_out_data``, ``cfg_out_last``
     - out
     - 1, 32, 1
     - ``core_clk``
     - configuration response stream; valid is low during core reset
   * - ``cfg_out_ready``
     - in
     - 1
     - ``core_clk``
     -
   * - ``scan_clk``
     - in
     - 1
     -
     - test clock (100 MHz)
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - static in function, both 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72
     - ``scan_clk``
     - bits ``16p+c`` are chain c of port p, bits 64 to 71 the top's own chains

Port partition ports
--------------------

Host and line ports keep the top's meaning, for lanes 0 and 1 of the port (``hrx_data_0``, ``hrx_data_1``,
``htx_data_0``, ``htx_data_1``, ``lrx_data``, ``ltx_data``) with clocks ``hrx_clk_0``, ``hrx_clk_1``, ``htx_clk``,
``lrx_clk``, ``ltx_clk`` and resets ``hrx_rst_n_0``, ``hrx_rst_n_1``, ``htx_rst_n``, ``lrx_rst_n``, ``ltx_rst_n``,
``core_rst_n``. ``core_clk`` is the port's gated core clock. The test ports are ``scan_clk``, ``test_mode``,
``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``. The rest run on ``core_clk``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``dsk_wr_valid_0``, ``dsk_wr_valid_1``
     - out
     - 1
     - an aligned word of lane 0 or 1 this cycle
   * - ``dsk_wr_data_0``, ``dsk_wr_data_1``
     - out
     - 128
     - data in bits 119 to 0, marker flag in bit 120, index in bits 127 to 121; defined only with
       ``dsk_wr_valid_<l>`` high
   * - ``dsk_wr_locked_0``, ``dsk_wr_locked_1``
     - out
     - 1
     - the lane's marker lock
   * - ``dsk_rd_valid``
     - in
     - 1
     - a deskewed pair this cycle
   * - ``dsk_rd_data_0``, ``dsk_rd_data_1``
     - in
     - 120
     - the pair's data bits; the top compares the tags before it sends the pair
   * - ``dsk_rd_ready``
     - out
     - 1
     - the line FIFO can take the pair (see Line transmit FIFO)
   * - ``dsk_rd_error``
     - out
     - 1
     - high during an ltx reset, and for one cycle on an ltx FIFO overflow or underflow
   * - ``dsk_rd_flush``
     - in
     - 1
     - high for one cycle, or until the port is active again: the deskew restarted; reset the line FIFO
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - register request, held until acknowledged; write when ``reg_write`` is high
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 8, 32
     - held with ``reg_req``
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - one-cycle acknowledge, with read data
   * - ``reg_ready``
     - out
     - 1
     - the port's core logic is out of reset

The decoder raises ``reg_req`` with address and data, and holds them until ``reg_ack`` is high for one cycle. It then
lowers ``reg_req`` for at least one cycle. The port answers each request exactly once, at most four cycles after it
sees it.

Configuration
-------------

Configuration packets arrive on the ``cfg_in`` stream, and each packet gets one response on ``cfg_out``. Both streams
move a word on a rising edge of ``core_clk`` where valid and ready are both high. ``cfg_out_valid`` never waits for
``cfg_out_ready``, and once raised stays high with its word until taken. ``last`` marks the final word of every
packet and response.

A packet is a header followed, for a write, by its data words:

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31 to 28
     - operation: 1 read, 2 write
   * - 27 to 24
     - target: 0 to 3 the port, 4 the top
   * - 23 to 16
     - count ``N``, 1 to 255: registers read or written
   * - 15 to 8
     - zero
   * - 7 to 0
     - first register address; the packet covers addresses ``A`` to ``A+N-1``

A read packet is its header alone, marked last. A write packet has ``N`` data words after its header, the last one
marked last. The response header repeats bits 31 to 8 of the request (with the count set to the number of data words
that follow) and carries a status in bits 3 to 0, and bits 7 to 4 are zero. A read that succeeds is answered by the
header and ``N`` data words, the last marked last. Every other response is its header alone, marked last, with a
count of zero.

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - When
   * - 0
     - OK
     - done
   * - 1
     - HEADER
     - unknown operation, target above 4, count 0, bits 15 to 8 not zero, or an address in the range that is not in
       the target's map; nothing is read or written
   * - 2
     - UNAVAILABLE
     - the target port's gate or its macro group's gate is closed, or its core logic is in reset (``reg_ready`` low);
       nothing reaches the port
   * - 3
     - RESET
     - the packet was discarded after a core reset (see below); nothing is read or written
   * - 4
     - LENGTH
     - a read packet with more than one word, or a write packet whose data words do not number ``N``

Where several apply, HEADER is given before UNAVAILABLE and UNAVAILABLE before LENGTH. RESET is given to the packet
discarded after a core reset, whatever it holds.

When a header without last is refused (any status but OK, so also a read header without last), the input words
after it are discarded up to and including the next word marked last. Data words beyond ``N`` are discarded in the
same way, and a write whose last comes early keeps the words written before it. Writes are applied in order,
one register per data word, as the words arrive. Requests are served one at a time, in the order received, so two
packets to one address take effect in that order, and a read returns the value after every earlier write.

After the release of a core reset, the decoder discards input up to and including the next word marked last, because a
packet that the reset cut can't be told from a new one. It then answers with one response of status RESET, which
repeats bits 31 to 24 and 15 to 8 of the first word discarded, header or not, with a count of zero (a read header
0x12030001 is answered 0x12000003). A user must therefore repeat the first packet sent after a reset, even one that
the reset did not cut. ``cfg_in_ready`` is low while the core reset is asserted.

Registers
---------

Top registers (target 4):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``GATE_ENABLE``
     - RW
     - 0x3F
     - bit p: port p's gate (p = 0 to 3); bit 4: the north macro group (ports 0 and 1); bit 5: the south group
       (ports 2 and 3)
   * - 0x01
     - ``DESKEW_STATE``
     - RO
     - 0
     - bits ``2p+1:2p``: port p's deskew state (0 idle, 1 armed, 2 running)
   * - 0x02
     - ``DESKEW_RESTART``
     - RW1C
     - 0
     - bits ``5p+4:5p``, one per cause of port p: overrun (``5p``), pair, lock, inactive, transmit (``5p+4``)
   * - 0x03
     - ``DESKEW_SKEW``
     - RO
     - 0
     - bits ``7p+6:7p``: at the last start of port p, the leading lane's entries written from its marker to the
       other lane's marker (0 to 124). With both hrx clocks of the port in phase this is the distance in words
       between the hrx words that end the two markers at the pins, and with other phases it is within two words of
       the skew at the pins

Port registers (target p):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``AM_PERIOD``
     - RW
     - 16384
     - bits 19:0: marker period in words
   * - 0x01
     - ``LOCK_STATUS``
     - RO
     - 0
     - bit 0 lane 0 locked, bit 1 lane 1 locked, bit 2 line locked, bit 3 line lanes swapped (upper lane on even
       symbols), bits 8:4 line marker position, bits 12:9 lane 0 bit offset, bits 16:13 lane 0 symbol position,
       bits 20:17 lane 1 bit offset, bits 24:21 lane 1 symbol position
   * - 0x02
     - ``STICKY``
     - RW1C
     - 0
     - bit 0 lane 0 lock lost, 1 lane 1 lock lost, 2 line lock lost, 3 hrx 0 overflow, 4 hrx 1 overflow, 5 lrx
       overflow, 6 ltx overflow, 7 ltx underflow, 8 htx overflow, 9 htx underflow, 10 lane 0 bad marker while locked
       (release 1.1), 11 lane 1 bad marker while locked (release 1.1), 12 line bad marker while locked (release 1.1)

The fields of ``LOCK_STATUS`` that a sighting sets (the line's lane order and marker position in bits 8:3, and each
host lane's bit offset and symbol position in bits 24:9) are loaded by a sighting and by nothing else. While a lane
or the line searches, and from a sighting until it is confirmed, they read the values of its latest sighting since
the core reset, or zero if there was none. A loss of lock, an hrx or lrx reset and a FIFO overflow leave them
unchanged. A core reset clears them.

Unused bits read as zero and ignore writes. A write to a read-only register has no effect and answers OK. Writing 1
to a sticky bit clears it, and an event in the same cycle as the clear keeps the bit set. A write to ``AM_PERIOD``
takes effect at the next expected marker of a lane or line that has sighted its marker, so a locked lane may lose
lock if the period changes, and at once for a search (see Marker search). A write to
``GATE_ENABLE`` changes the gates from the second core edge after the write's data word is taken.

Release 1.2 changes no register. The tables above hold for releases 1.1 and 1.2, and release 1.0 lacks bits 10 to
12 of ``STICKY``.
