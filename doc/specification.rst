Specification
=============

Klaipeda-GBX is the datapath of an 800G active electrical cable retimer. It takes eight host lanes of 106.25 Gb/s and
four line lanes of 212.5 Gb/s, and it is built in ASAP7 with a 1.0 GHz core clock. The design has two levels. The
port partition ``gbx_port`` is hardened once and placed four times (``u_port_0`` to ``u_port_3``), and port p serves
host lanes 2p and 2p+1 and line lane p. The top ``klaipeda_gbx`` holds the deskew buffer in sixteen SRAM macros, the
deskew pointers, the configuration decoder, six regional clock gates and the core clock trunk.

What is seen at the ports and registers, the marker pattern and the lock, deskew and configuration rules are given in
the interface specification and are not repeated here. This document covers the structure, the floorplan and the
clocking, and derives the sizes and margins that follow from them.

Data path
---------

A host word is 120 bits (12 symbols of 10 bits) and a line word is 240 bits. Toward the line, each host lane passes
these units of the port, all but the first on the core clock:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``gbx_hrx_fifo``
     - 8 x 120 bits, hrx_clk to core_clk, Gray pointers
   * - ``gbx_aligner``
     - boundary search over ``BOUNDARY_CANDIDATES`` bit offsets a cycle, then one shift over the word pair by bit
       offset plus symbol position, so that each marker block starts at symbol 0 of a word
   * - ``gbx_am_lock``
     - marker lock of the four FEC lanes, marker flag and index on the word

Both aligned lanes leave the port on ``dsk_wr_*``. In the top, ``gbx_deskew`` writes each lane into its own
128-entry ring of two macros, starts the pair at a marker pair and reads both rings in lockstep. The pair comes back on
``dsk_rd_*``, where ``gbx_symbol_mux`` interleaves it into a line word and ``gbx_ltx_fifo`` (16 x 240 bits, core_clk
to ltx_clk) sends it.

Toward the host, ``gbx_lrx_fifo`` (8 x 240 bits) brings line words into the core clock, ``gbx_line_lock`` finds the
line marker and the lane order, ``gbx_demux`` splits the word and ``gbx_htx_fifo`` (8 x 240 bits, both host lanes)
sends it on htx_clk. This path stays inside the port.

``BOUNDARY_CANDIDATES`` may be set from 5 to 10 and is planned at 10. It is set once, after the first full synthesis,
to the value that brings the port nearest 27,000 cells, and then stays in the RTL as the default. A hardened block
takes no override.

Latency
-------

From the host FIFO read to the line FIFO write, a word takes at most 14 core cycles, not counting the time it is held
in a ring for deskew. The planned stages take 12:

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Cycles
   * - host FIFO read register
     - port
     - 1
   * - wait for the next host word, which the shift needs
     - port
     - up to 2
   * - shift over the word pair
     - port
     - 1
   * - marker lock
     - port
     - 1
   * - port output register
     - port
     - 1
   * - top input register
     - top
     - 1
   * - macro write
     - top
     - 1
   * - macro read
     - top
     - 1
   * - top output register
     - top
     - 1
   * - port input register
     - port
     - 1
   * - symbol mux and line FIFO write
     - port
     - 1
   * - total
     -
     - 12

The wait takes up to 2 cycles because host words arrive on 885 of every 1,000 core cycles, so one empty cycle can fall
between two words. The 2 cycles left in hand are for stages that timing closure adds. Every added stage is entered in
this table, and the testbench checks the bound.

The bench counts core edges from the read of a word to the write that carries it, less the deskew hold, as the
interface specification (section Latency) defines them, and fails any word over 14 (``make latency``). The RTL
takes 11 at most, because the read register and the wait for the second word take 1 or 2 edges together where the
table allows up to 3. A copy with four added stages fails the check.

Marker lock
-----------

The search dwells on each candidate set for ``P + 1`` valid words. Because the search looks at the previous word of
the pair, a marker is sighted one word after its own, and the confirming marker follows ``P`` words after the
sighting. With ``S`` = ``ceil(10/C)`` candidate sets, the latest confirmation therefore comes after

    (S + 1) P + S - 1

valid words, counted from the first word pair searched. At ``C`` = 10 this is 2P words, and at 5 to 9 candidates
(two sets) it is 3P + 1 words. At the production period of 16,384 words (18.5 us at 1.1294 ns a word) lock takes at
most 37.0 us at 10 candidates and 55.5 us at 5, against a limit of three periods at 10 and six at 5. The pipeline adds
a few core cycles to both.

A search that alternated sets from word to word would miss a marker for good at a period of 170 words and 5 candidates,
because all markers then fall on the same word parity. The dwell avoids this for any period. The reference model
checks both cases.

Deskew window
-------------

A ring holds 128 entries, and the pair starts only on markers written within 124 entries of each other. At one host
word every 1.1294 ns the window is 124 x 1.1294 ns = 140 ns of skew between the two lanes of a port.

At the start, the leading ring holds its marker and up to 124 later entries, 125 in all. This leaves 3 entries for the
phase difference between the two lanes' writes and for short pauses of ``dsk_rd_ready``. A longer pause at the largest
skew overruns the leading ring and restarts the pair. In normal flow
``dsk_rd_ready`` stays high (see Line transmit FIFO).

Two markers of one lane are a period apart. With periods of 256 words or more, which is more than twice the window,
at most one marker of the other lane can fall within 124 entries, so the pair is unique. Shorter periods are outside
the supported range.

Line transmit FIFO
------------------

``gbx_ltx_fifo`` holds 16 line words and lowers ``dsk_rd_ready`` while the fill seen at its write side is 10 or more.
The seen fill is the write pointer less the synchronized read pointer, so it is never below the true fill.

When the write side decides to stop, words that were already allowed keep arriving. Counted from the last decision
that let reads go on, the loop has 7 stages, each of which can carry one word:

#. ready register in the port
#. top input register
#. read decision
#. macro read
#. top output register
#. port input register
#. FIFO write

The last decision that allowed reads saw a fill of 9 at most, so the true fill can reach 9 + 7 = 16 when the read side
has stopped. A word is dropped only when it arrives with 16 entries full, so a stall can't overflow the FIFO. A stop
level of 11 would let 17 words in. The read decision is counted as a stage of its own. If the RTL drives the macro read address
straight from the decision, the loop is one stage shorter and the FIFO keeps one spare entry.

In normal flow the FIFO is written and read at the same mean rate, because ltx_clk is locked to the host rate. The
read side starts at a synchronized fill of 2, which it sees 2 to 3 ltx_clk cycles late. At most 3 more words are
written in that time, so the true fill at the first read is 5 at most, and with equal rates it then moves by one word
either way, to 6 at most. The read pointer reaches the write side 2 to 3 core cycles late, which hides at most 3 reads,
so the seen fill stays at 9 or below and ``dsk_rd_ready`` stays high. The reference model's timing trace over random
clock phases gives a seen fill of 7 at most in normal flow and a true fill of 16 at most with the read side
stopped.

The stop level is therefore bounded from both sides at 10. The depth can't be cut below 16 without a shorter loop.
Each entry is 240 flip-flops, so the FIFO holds 3,840 of the port's flip-flops.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Estimated cells
     - Planned cells
     - Starting utilization
   * - ``gbx_port``
     - 4
     - 27,000
     - 33,700
     - 58%
   * - ``klaipeda_gbx`` (own)
     - 1
     - 15,000 and 16 macros
     - 7,300 and 16 macros
     - 52%

The first estimates are corrected to the first full synthesis with ``BOUNDARY_CANDIDATES`` at 5, the value nearest
the estimate. The port holds more than estimated because its FIFO storage, which the function needs, is 9,600
flip-flops with their entry gates and read multiplexers. The top holds less because its deskew storage is in the
macros. The cell ceiling of each level's limits is twice its planned size, because synthesis settings alone move the
count by about half.

Utilization is standard-cell area over the placeable area of the level. The placeable area leaves out macros with
their halos, the PLL keep-out and any channel that a placement blockage keeps for routing. Such a channel takes its
width from the routing demand.

Both outlines are derived from the cell area after the scan swap, because the outline holds the placed design. The
swap replaces each DFFHQNx1 (0.2916 um2) with an SDFHx1 (0.3645 um2), which adds 0.0729 um2 a flip-flop. With
``A`` the synthesized cell area and ``N`` the number of scanned flip-flops of a level,

    A_scan = A + 0.0729 N

    port placeable area = A_scan / 0.58

    top placeable area = A_scan / 0.52

The FIFO storage alone is 9,600 flip-flops per port (8 x 120 for each hrx FIFO, 8 x 240 for the lrx and htx FIFOs and
16 x 240 for the ltx FIFO), which adds at least 700 um2 at the swap. An outline taken from the synthesized area at 58%
would therefore start several points higher once scanned.

The FIFO storage takes a gated clock per entry (48 entry gates in a port) in place of a write-enable multiplexer on
every bit, which took the port's first netlist from 45,754 to 30,806 cells. ``BOUNDARY_CANDIDATES`` moved the count
by under 500 cells between 10 and 5, and 5 is the value nearest the plan.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - ``A`` (um2)
     - ``A_scan`` (um2)
     - Placeable area (um2)
     - Die (um)
   * - ``gbx_port``
     - 33,614
     - 14,186
     - 6,224.9
     - 7,249
     - 12,498
     - 112.4 x 115.6
   * - ``klaipeda_gbx`` (own)
     - 7,359
     - 2,630
     - 1,103 without the macros
     - 1,321
     - set by the macro stacks
     - port width plus the column

Both figures are from synthesis with registers kept by name. The top's column can't be narrower than its two macro stacks with their
halos, so the top starts near 22% rather than 52% (see Floorplan), and the difference is recorded as open.

Each macro (``fakeregfile_128x64``) is 8.36 um x 33.6 um, so the sixteen take 4,494 um2 before halos.

Floorplan
---------

The die is a tall rectangle. The four ports stack on the west part with ``u_port_0`` at the north end, with channels
of at most 10 um between them. Every host and line port has a buffer (BUFx2 on an input, BUFx4 on an output) beside
its pin. The host buffers stand in a strip of rows 3.24 um wide west of the stack, so the ports' west edges are 4.32 um
from the die's west edge, and the line buffers in a strip of the same width at the die's east edge. The top's column runs along the east side,
and each port has a band of the column at its own height. Inside a band, from west to east, are the deskew registers
beside the port's east pins, two stacks of two macros with their pin edges facing west, and the line pins on the east
edge. Configuration and test ports enter at the north edge.

The port's height is set by two needs. A band must hold a stack of two macros, 2 x 33.6 um plus the halos, so about
70 um. The port's east edge must also carry its pins (see the table below). Pins on the vertical edges use the
horizontal layers M4 (48 nm pitch) and M6 (64 nm pitch), and with one pin on every second track an edge takes 18.2
pins per um. The 1,101 east pins then need 61 um, which the 70 um height covers. The port's width is its placeable area
over its height.

.. list-table::
   :header-rows: 1

   * - Edge
     - Signals
     - Pins
   * - west
     - ``hrx_data_0``, ``hrx_data_1``, ``htx_data_0``, ``htx_data_1``
     - 480
   * - west
     - hrx and htx clocks and resets
     - 6
   * - east
     - ``dsk_wr_*`` (2 x 128 data, 2 valid, 2 locked)
     - 260
   * - east
     - ``dsk_rd_*`` (2 x 120 data, valid, ready, error, flush)
     - 244
   * - east
     - ``reg_*``
     - 76
   * - east
     - ``lrx_data``, ``ltx_data``
     - 480
   * - east
     - lrx and ltx clocks and resets
     - 4
   * - east, north end
     - ``core_clk``, ``core_rst_n``
     - 2
   * - east, north end
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 35

This gives 486 pins on the west edge and 1,101 on the east edge. The line bits cross the band to the die's east edge
on M6 over the macro stacks, where a 70 um band has about 1,090 tracks for 484 signals and the straps.

The die height is four port heights plus three channels. The column width follows from the top's 52% over its
placeable area, which is the column less the macros with halos, the keep-out and the routing channels. The port stack
takes the rest of the die width, and the first outline must bring it near the west two thirds. The share is reported
with the outline. Where the two can't both hold, the utilization target rules and the difference is recorded.

The core PLL keeps out the east half of the column for an eighth of the die height at mid-height. The keep-out is a
hard placement blockage with a routing blockage on M1 to M5, and the ``core_clk`` pin stands on the east edge inside
it. It reaches about 20 um into the bands of ``u_port_1`` and ``u_port_2``. Because a band is only one stack high,
their stacks move into the west half of the column there. The macros therefore form a north group (ports 0 and 1) and
a south group (ports 2 and 3).

The partition LEF has ``core_clk`` near the north end of its east edge. ``u_port_0`` and ``u_port_2`` are mirrored
about the x axis, so the clock pins of ports 0 and 1 face each other across their channel, as do those of ports 2 and
3. The outline is fixed at RTL freeze and then joins the limits as die area.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen with the outlines below, which the floorplan scripts derive from the cell area after the scan swap.
The port meets its 58%. The top's own cells would fill a column of 21.6 um at 52%, but the bands need 31.8 um for
the deskew registers, two macro stacks with their halos and the line buffer strip, so the column is 31.86 um and the
top starts at 16.4% of its 7,913 um2 of rows (floorplan check on the placed top).

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
     - Starting utilization
   * - ``gbx_port``
     - 112.428
     - 115.560
     - 12,992.2
     - 58.0%
   * - ``klaipeda_gbx`` (die)
     - 148.608
     - 471.690
     - 70,096.9
     - 16.4%

Across, the die holds a core margin of 1.08 um, the host buffer strip (3.24 um), the port stack (112.428 um) and the
column (31.86 um, with the line buffer strip and the east margin). Its height is four port heights and three 2.16 um
channels, with up to 0.192 um a port to bring the pins onto tracks, rounded up to whole rows, plus the two margins.

Floorplan attempts
~~~~~~~~~~~~~~~~~~

Two arrangements besides the outline above were derived and placed, and neither reaches 52%, so the top's start
stays below its target. The figures are those of the utilization script on each DEF, from the runs recorded in
``runs/floorplan_attempts.rst`` (scripts of commit 1ea450a in ``flow/floorplan_attempts``).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Port (um)
     - Die (um)
     - Die area (um2)
     - Start
     - Placed
     - WNS at placement
   * - 1, two stacks of two a band
     - 112.428 x 115.560
     - 148.608 x 471.690
     - 70,096.9
     - 16.4%
     - 27.1%
     - -175.0 ps
   * - 2, one stack of four a band
     - 78.624 x 165.240
     - 102.654 x 670.410
     - 68,820.3
     - 20.5%
     - 36.5%
     - -406.0 ps
   * - 3, two groups against the keep-out
     - 112.428 x 115.560
     - 144.558 x 471.690
     - 68,186.6
     - 21.1%
     - 40.7%
     - -378.0 ps

Attempt 1 is the outline at RTL freeze. Its column of 31.86 um is set by the bands, and 3,689 um2 of its 7,913 um2
of rows lie where the column holds no macro.

Attempt 2 puts one stack of four macros (140.88 um with the halos between them) in each band, in a column of
19.71 um. The stacks of ports 0 and 1 must both fit above the keep-out, which reaches D/16 above the middle of a
die D tall, so 7D/16 - 1.08 um must hold two stacks, four halos and two 2.16 um snaps (290.40 um). That gives
D >= 666.24 um and a port at least 164.21 um high. The port keeps its frozen area and rounds to 604 rows, a die
of 78.624 x 165.240 um that starts at 58.2%. The 217 configuration and test pins need 21.0 um of the north edge,
more than the column, so they continue over port 0's north margin. The strips grow with the die to 3,174 um2 of
rows, more than the 2,492 um2 that 52% allows for the whole top, and the configuration paths lengthen with it.

Attempt 3 places the macros in the clock structure's two groups, two macros wide and four high, directly north and
south of the keep-out, with a register channel one SDFHx1 wide (1.35 um) between the ports and the groups. The
column narrows to 27.81 um, but 3,872 um2 of rows remain north and south of the groups and beside the keep-out, and
the deskew registers moved there are the worst paths at placement (TNS -42.1 ns).

Both buffer strips take 1,757 to 3,174 um2 of rows in these outlines, which leaves at most 735 um2 of the 52%
budget for the column. The sixteen macros with their halos are 572 um of stack against a core height of 469.5 um
in the frozen die, so a column two stacks wide keeps at least 183 um of its height as rows, and a taller die for
one stack lengthens both strips. While the strips keep their rows, no arrangement of the sixteen macros in the
column reaches 52% short of a placement blockage that the routing demand does not call for.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Ports
     - Period
     - Enters at
   * - core_clk
     - ``core_clk``
     - 1.000 ns
     - east edge, mid-height, inside the PLL keep-out
   * - hrx_clk
     - ``hrx_clk_0`` to ``hrx_clk_7``
     - 1.1294 ns
     - west edge, beside its port
   * - htx_clk
     - ``htx_clk_0`` to ``htx_clk_3``
     - 1.1294 ns
     - west edge
   * - lrx_clk
     - ``lrx_clk_0`` to ``lrx_clk_3``
     - 1.1294 ns
     - east edge, through the column
   * - ltx_clk
     - ``ltx_clk_0`` to ``ltx_clk_3``
     - 1.1294 ns
     - east edge, through the column
   * - scan_clk
     - ``scan_clk``
     - 10.0 ns
     - north edge

All clocks are mutually asynchronous. The core clock passes ``gbx_clk_mux`` and feeds the six gates
(``gbx_clk_gate``, ASAP7 ICG cells) placed together at the root. Each port gate drives its own trunk, which runs north
or south by one port height to the channel between its pair of ports and then into the port's clock pin. All four
trunks have the same length and buffer count. The two group gates drive trunks to their macro groups. The top's own
registers are balanced to the arrival that the port's Liberty view gives.

Skew budget
~~~~~~~~~~~

The block-wide core_clk skew limit is 100 ps. It is split as 25 ps between the trunk arrivals at the four partition
clock pins and 70 ps inside a partition, which sums to 95 ps. The top's registers must fall inside the ports' window.
The 70 ps design budget inside the port keeps 10 ps in hand against the 80 ps partition limit.

The deskew macros' clock pins are clocked 40 ps ahead of the others, which saves hold buffers at the column's most
crowded pin edges. Every sink counts toward the skew limits, the macros included. A lead of 100 ps put the macros
124 ps before the ports' latest registers, so the lead is held at 40 ps.

Up to release 1.2 the top's registers that take the ports' deskew words straight from the port pins had the same
lead. These registers (the deskews' ``in_data``) also launch the macros' write data, which therefore had no lead at
all and took 720 of release 1.2's 818 top hold buffers. From release 1.3 they take the tree's own arrival. Their
inputs from the ports kept 52.3 ps of hold slack at FF with the lead, so they need no hold delay without it.

Gate enables
~~~~~~~~~~~~

The enable registers are placed beside the gates but clocked from the balanced tree, because a register on an early
branch would break the top's 80 ps skew. An enable is launched at the leaves and captured at the root, so its path
loses the insertion difference between them, about 350 ps at SS. It also loses the 30 ps setup uncertainty and about
45 ps of OCV on the two clock paths, which leaves about 575 ps. The design budget for clock-to-output, the short wire
and the gate's setup is 425 ps, so that 150 ps stays in hand should the leaf insertion grow toward its 595 ps limit.
Both corners are checked.

SerDes clocks
~~~~~~~~~~~~~

The SerDes clocks are routed as buffered nets with a non-default rule. Inside the port, the SerDes side of each FIFO
is placed next to its pins with a shallow local tree. Receive budgets count from the clock pin, so the capture
registers must see an insertion small enough for hold to close with few delay cells. The insertion limit is 350 ps
from the port and the skew limit 80 ps.

A receive bit is valid from the clock edge at the pin, so its capture register needs hold delay equal to its whole
insertion, about 220 ps at SS and 140 ps at FF for the line word. This delay is built from the kit's hold buffers
(HB1xp67 to HB4xp67), which give about twice the delay of a plain buffer of the same area. Clocking the capture
registers ahead of the rest of their domain did not shorten their own insertion: the tree builder delayed the other
registers instead. In releases 1.0 and 1.1 the 480 receive bits of a port therefore carry about 1,800 hold
buffers, most of the port's hold cells. Release 1.2 takes the words on the falling edge instead (see Receive
capture).

Receive capture
~~~~~~~~~~~~~~~

From release 1.2 the receive words are captured on the falling edge of their SerDes clock. A word is valid from
450 ps after the rising edge at the pin until the next rising edge, so a capture half a period (564.7 ps) after the
change needs no hold delay for the insertion of the tree, and the hold check against the falling edge a period
earlier holds by more than 390 ps at FF.

In ``gbx_hrx_fifo`` each entry's clock gate takes the hrx clock through an inverter (``gbx_clk_invert``). The gate's
latch is then open while the clock is high and closes at the falling edge, so the entry enable, launched on the
rising edge, is a half-cycle path. The entry takes the word at the falling edge before the rising edge on which the
write pointer and its Gray code move past it, which is the word that a rising-edge capture took at that edge. The
word is therefore written half a cycle before the pointer that covers it, and the core side reads it only after that
pointer is synchronized, as before. A reset asserted between the falling edge and the rising edge leaves that entry
written, which shows only on the read data while read valid is low (interface specification, First word after a
reset).

In ``gbx_lrx_fifo`` the pin register and the entry clock gates take the inverted lrx clock. The pin register takes
``lrx_data`` at the falling edge, and an entry takes the pin register's word at the next falling edge, on the enable
of release 1.1, which rising-edge registers launch. That falling edge comes half a cycle before the rising edge on
which release 1.1 wrote the entry and on which the write pointer moves past it, so the FIFO takes and drops the same
words on the same rising edges as before, and the core side reads a word only after the pointer that covers it is
synchronized. Both FIFOs keep their flip-flop counts of release 1.1. Starting the write side a stage sooner would
have moved every line word one ``lrx_clk`` period, and with it the core edge of the line's marker events. A
rising-edge word register behind a falling-edge pin register, the first form of this change, kept the edges but
added 240 flip-flops and about 0.5 mW to each port.

Each FIFO's inverter drives a clock tree of its own. The stock clock tree step would clone an inverter beside every
register and gate that it drives, which put 240 inverters into the lrx branch and cost about 0.4 mW a port, so the
layout keeps the three inverters of a port whole.

The half-cycle paths have the budgets below at SS. Each point of duty-cycle distortion of a SerDes clock takes
11.3 ps from them, so the receive clocks must keep a duty cycle of 45% to 55%, and each path must hold at least
56.5 ps of setup slack at SS for it. Release 1.2's layout and sign-off constraints add that 56.5 ps to the setup
uncertainty of every path from one edge of a receive clock to the other.

.. list-table::
   :header-rows: 1

   * - Path
     - Launch
     - Capture
     - Budget
   * - receive word to an hrx entry or the lrx pin register
     - pin, 450 ps after the rising edge
     - falling edge
     - 114.7 ps plus the capture insertion
   * - entry enable to an hrx or lrx entry gate
     - rising edge
     - falling edge
     - 564.7 ps

Resets and modes
----------------

Every clock domain has its own active-low reset, asserted asynchronously and released through the two-stage wrapper
``gbx_reset_sync``. All other registers use a synchronous reset or none, because ASAP7 has no scan flip-flop with an
asynchronous reset. A reset of one side of an asynchronous FIFO is carried to the other side, so both pointers restart
together. ``cfg_in_ready`` is forced low through the asynchronously asserted output of the core reset synchronizer.

In ``func`` the six gates follow their enable registers. In ``shift`` (``test_mode`` and ``scan_en`` at 1) every clock
root is switched to scan_clk by ``gbx_clk_mux``, at the top for core_clk and at the port's pins for the four SerDes
clocks, and the gates are forced open through their test enable.
Because ``test_mode`` also takes each reset port past its synchronizer, the tester must hold every reset deasserted
while it shifts. An asserted reset would clear the chains' registers.

Memories
--------

The deskew buffer uses sixteen ``fakeregfile_128x64`` two-port macros with a read access of 218 ps. Host lane l uses
``u_ram_<l>_0`` for bits 63:0 and ``u_ram_<l>_1`` for bits 127:64. Both clocks of a macro are the core clock of its
group. Each macro sits behind the wrapper ``gbx_dsk_ram``, whose behavioural model is the project's own because the
kit's model has other ports. The write mask is tied to all ones, and the read and write enables are held low in shift
mode. The macros' Liberty is typical only, so every figure that rests on it is an estimate.

Power grid
----------

Partitions use M1 and M2 rails, M5 and M6 straps and supply pins on M6. The top adds M7 straps over the whole die at a
5.4 um pitch, joined to the partitions' M6 pins, and 0.544 um M6 straps at a 10.8 um pitch over the column, which
reach M5 straps over the macros, whose supply pins are on M4. The M6 straps are few and wide because more of them
crowd the partitions' east pins and the macros' pin edges.

The static IR-drop limit is 3% per rail. Because the drops of the two levels add, it is shared as 1.5% inside the
partition, measured from its M6 pins, and 1.5% in the top, from the die's supply to the partition pins and the top's
own cells. Each macro is counted at 3 mW, 48 mW for the sixteen. At the slow corner's 0.63 V, 1.5% is 9.5 mV and a
macro draws 4.8 mA, which the M5 straps over each stack carry to the M7 grid.

Spare cells
-----------

From release 1.3 both levels carry spare cells, so that a late functional fix costs only metal and via masks. The
fixes that they are sized by are small. A sticky status bit with its clear and read-back needs a register, an OR and
an AND for set and clear, and a multiplexer into the read data. A register field's reset value or polarity needs an
inverter pair around the register or a two-input gate in place of the reset's AND. An enable gated by a register bit
needs one two-input gate, and a new configuration bit a register with a multiplexer that holds it between writes. A
state machine's extra transition needs two to four gates on the next state, an exclusive-or among them. A spare
module therefore holds the cells below. The kit has no multiplexer cell, and AO22 serves as one with one of the
inverters.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use
   * - SDFHx1
     - 2
     - registers with a synchronous reset, as every functional register has, through one of the gates
   * - DFFASRHQNx1
     - 1
     - register with an asynchronous reset or set, as in the reset synchronizers
   * - AND2x2, OR2x2, NAND2x1, NOR2x1
     - 1 each
     - two-input gates of both polarities
   * - INVx1
     - 2
     - polarity, or a neutral pair on a net
   * - AOI21x1, XOR2x1, AO22x1
     - 1 each
     - and-or-invert, exclusive-or, multiplexer
   * - BUFx2
     - 1
     - drive for a longer new net
   * - TIEHIx1, TIELOx1
     - 1 each
     - the module's tie-offs

The 15 cells of a module are placed side by side and fixed after detailed placement, and are named
``spare_<module>_<role>``. Each level holds at least 1.5% of its placed cells as spares.

.. list-table::
   :header-rows: 1

   * - Level
     - Regular grid
     - Near their units
     - Modules
     - Cells
   * - ``gbx_port``
     - 6 x 6 over the core
     - 2 at the register bank, 1 each at the marker locks, the aligners, the line lock and the FIFO pointers
     - 42
     - 630
   * - ``klaipeda_gbx``
     - 2 x 8 over the logic column
     - 2 at the configuration decoder, 1 at each deskew's pointers and 1 at the gate enables
     - 23
     - 345

The grid bounds the distance from any register of a level to its nearest spare register and to its nearest spare
module. The spare check measures both on the final DEF and holds them to 20 um in a port and 45 um at the top.

Every spare input is tied. The module's TIEHI cell holds the asynchronous register's reset and set inactive, and its
TIELO cell every other input, the registers' clock, scan input and scan enable included. Outputs stay open. The spare
registers are therefore on no clock tree and in no scan chain. On the tree they would draw clock power and move its
balance, and in a chain they would change its length and the tester's patterns. A change that uses a spare register
moves its clock pin from the tie net to the nearest leaf net of its clock, its data input to the new logic and its
output to the loads, and for an asynchronous reset its RESETN to the domain's synchronizer. To keep the register
scanned, the change also moves SI to a chain neighbour's output and SE to a scan_en branch, and the chain's patterns
are generated anew. A gate is reached by moving its inputs from the tie net to the driving nets and hanging its loads
on its output. Each touched net is routed anew, while every cell, the spares included, keeps its place, so the base
layers stay as they are.

Scan
----

Flip-flops are mapped to DFFHQN and swapped for SDFH scan cells after the floorplan, then stitched after a first
global placement. A chain stays inside one clock domain. Within a domain the registers are ordered by clock gate
branch and then by location, because a hop between two branches sees their skew in shift and needs hold delay.
Each port has 16 chains and the top 8. Synchronizer stages are not scanned, and no chain ends on one.

From release 1.2 the hrx and lrx entries and the lrx pin register shift on the falling edge of scan_clk. In each domain that
holds them, the falling-edge registers come first in the chain order and the rising-edge registers follow. A chain
then has at most one hop from a falling to a rising register, which is a half-cycle path, and none the other way,
where the falling register would take its neighbour's new bit in the same cycle and the chain would shift one bit
short. Each chain of a domain takes an equal share of its falling-edge registers and then of its rising-edge ones,
so each chain ends on a rising-edge register and its scan output leaves on the rising edge. In shift
the scan enable reaches the falling-edge registers half a cycle after the rising edge, so the tester must change
``scan_en`` no later than 4 ns after a rising edge of scan_clk, the same time as the scan inputs.

The longest chain sets the shift time. The five SerDes domains of a port take 7 chains (three for the 2,175
flip-flops of lrx_clk), which leaves 9 chains for the 9,420 core flip-flops, 1,047 in the longest. At the tester's
100 MHz a load of every chain then shifts in 10.5 us. The top's chains hold 329 flip-flops at most and shift at the
same time.
