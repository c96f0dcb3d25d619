Surviving mutants of release 1.0
================================

The default draw of release 1.0 leaves seven survivors on each level. Each one was read in the mutated netlist that
the sign-off command writes for its run, where the change sits behind one bit of the mutant select, and then
answered either with a test or with the reason why no check taken from the interface specification can see it. The
design was not changed.

One test was added. It catches the port's mutant 20. The other thirteen survive. Eight of them can't change any
output once the first core reset has acted, and five change an output only where the interface specification
leaves the result open or outside the supported marker periods.

The test lives in the ECO's test patch, the first patch that ``make eco-sources`` applies. ``make
mutants-1.0-tests`` copies the released RTL, model and bench to ``build/eco/tests_1_0``, applies that patch alone,
and runs the lock, design, bench and mutant checks of both levels with the configurations ``gbx_port_1_0_tests``
and ``klaipeda_gbx_1_0_tests``. These are the released configurations with the bench files taken from the copy, so
the RTL and the draw are the release's and the mutant numbers match.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Commit
     - Folder
     - Mutants caught, all and control
   * - m0 port
     - ``gbx_port``
     - 4e6b163
     - ``build/h_mut/m0_port``
     - 27 of 30, 16 of 20
   * - m0 top
     - ``klaipeda_gbx``
     - 4e6b163
     - ``build/h_mut/m0_top``
     - 26 of 30, 17 of 20
   * - m1 port
     - ``gbx_port_1_0_tests``
     - 5698a63
     - ``build/h_mut/m1_port``
     - 28 of 30, 16 of 20
   * - m1 top
     - ``klaipeda_gbx_1_0_tests``
     - 5698a63
     - ``build/h_mut/m1_top``
     - 26 of 30, 17 of 20

The m0 runs reproduce the survivors of the release record, with the same numbers. From the m1 port run::

   PASS  mutants      2 of 2 items passed, 1308 s
   20,all,caught,test=marker_errors,"rtl/port/gbx_am_lock.sv:136: u_am_lock_0.accept_first stuck at 0 as the
     condition of 'if (accept_first) begin', in the logic of u_am_lock_0.index_zero"

and from that mutant's run of ``marker_errors``::

   BENCH FAIL at 6770.001 ns: host lane 0 moved 4 words: not locked 88.4 ns after confirming marker 6, bound 60.0 ns
   BENCH FAIL at 6780.001 ns: host lane 2 moved 3 words: not locked 93.2 ns after confirming marker 6, bound 60.0 ns

Port mutants 17 and 27 were caught in both draws, by ``host_order``, and are counted as hung in m1.

Release 1.2's test patch
------------------------

The interface specification now states the first word after a reset of each domain alone (section Clocks and
resets, First word after a reset), and release 1.2's bench patch (``release_1_2/50_tests.patch``) checks those rules
in the traffic of ``reset_serdes`` and ``reset_core``. ``make mutants-1.0-tests`` applies it after the test patch of
release 1.1, on release 1.0's RTL and draw. In that run (``build/h_bench/mutants_1_0``, commit a8df51e) the port
catches 28 of 30 and 18 of 20 in control, and the top 27 of 30 and 18 of 20. The four survivors that lacked a
sentence are caught:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - port 102
     - ``reset_serdes``: with htx_clk stopped across the htx release, the first word came on htx edge 6, expected 7
   * - port 109
     - ``reset_core``: the bench's line marker in lrx word 6 after a core release, a dropped word, was sighted
   * - top 15
     - ``reset_serdes``: htx 3 with its clock stopped started on edge 6
   * - top 106
     - ``reset_serdes``: htx 1 with its clock running started on edge 10, against no earlier than 11

The port's survivors are 8, 30, 92 and 99, and the top's 1, 12, 21, 97 and 103, each with the reason in the table
below. Top 1 stays a listed miss (below the supported marker period).

Release 1.2's draws
~~~~~~~~~~~~~~~~~~~

Release 1.2's RTL gives draws of its own, run in the release's sign-off runs in a clean clone of commit d95a948
(``build/signoff/gbx_port_1_2`` and ``build/signoff/klaipeda_gbx_1_2``). The port catches 29 of 30 and 18 of 20 in
control; its survivors, 8, 92 and 99, are the changes of release 1.0's draw with the same numbers and their reasons
below. The top catches 26 of 30 and 18 of 20 in control; its survivors, 1, 9, 13, 22, 97 and 103, are those of the first form below, with their reasons.

The first form of release 1.2 (commit 202ba4a, main build) gave the port 29 of 30 and 18 of 20 with the same three
survivors, and the top 26 of 30 and 18 of 20. The top's survivors were the changes of release 1.0's draw with their
reasons below (1, 13 as release 1.0's 12, 22 as its 21, 97 and 103), and one new one:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
     - Reason
   * - top
     - 9
     - port 3's hrx 1 entry clock inverter takes the inverted clock, so the entries are written on the rising edge
     - No output. The rising edge takes the word that the falling edge before it took, with the same enable, so the
       FIFO writes the same words as release 1.1 did on the same pointer edges. The two differ only in the hold of the
       receive words at the pins, which the sign-off's timing sees and a simulation without delays can't.

Release 1.4's draws
~~~~~~~~~~~~~~~~~~~

Release 1.4's RTL gives draws of its own, run in the release's sign-off runs in a fresh clone of commit 8e19341
(``build/signoff/gbx_port_1_4``, ``build/signoff/klaipeda_gbx_1_4``). The port catches 29 of 30 and 18 of 20 in
control, with one more proved equivalent in each. Its survivors are the changes of release 1.2's draw with their
reasons above, under new numbers: 8 (``u_hrx_fifo_1.u_overflow_sync.stage_1`` inverted, release 1.0's 8), 93 (the
test-mode bypass of a marker lock's reset synchronizer stuck on, as 92) and 101 (hrx 1 FIFO entries written while
the write side is held in reset, as 99). None of the mended units (the marker locks, the line lock, the aligners,
the deskew and the ltx FIFO's event mask) has a survivor. The top catches 26 of 30 and 17 of 20 in control. Its survivors
1, 9, 13 and 22 are those of release 1.2's first form with the same numbers and their reasons above and below, 98 is
release 1.2's 97 (port 2's ltx FIFO flags an overflow when it is full and no word arrives) and 104 its 103 (port 1's
symbol mux takes ``dsk_rd_valid`` without the core reset). The one new survivor, 90, holds bit 14 of the value that
port 3's lane 0 aligner loads into its dwell count when a dwell ends at 0, which that value already is, so it
changes no register and can't change an output.

The release's second layout (``make signoff`` in a fresh clone of commit 2a5b93a) ran the same draws on the same RTL
and gave the same counts and the same survivors at both levels.

Relock after a stream jump
--------------------------

At the end of ``marker_errors`` every host stream jumps ahead just after one of its markers, by 4, 3, 4 and 2 words
on ports 0 to 3. The expected markers then fall on payload. A lane must keep its lock through the first two, end it
at the third, sight the next marker and lock when the marker after that confirms it, one period later where its
bit offset lies in the second candidate set. The lock must be seen within the lock pipeline (60 ns) after the
confirming marker and not before it. The streams must then run clean again. This adds 2.8 us of simulated time
to the run.

While a lane searches, its marker lock keeps counting words in the phase of the old markers. The first aligned
word after a sighting has index 1 to 3 of its period, so after a jump of two to four words it can fall on the last
index of that count. Mutant 20 then loads the index-zero flag from the count instead of from the sighting, takes
the next word as the confirming marker, returns to search and locks a period late. In the run, lanes 0 and 2 met
that case and failed. The mutant acts only in the lower lane's lock, so the upper lanes passed.

First word after a reset
------------------------

This section is release 1.1's analysis. The sentences that it asks for now stand in the interface specification,
and release 1.2's bench checks them (see Release 1.2's test patch).

Port mutant 109 and top mutant 106 change which word a FIFO takes first after a reset, and port mutant 102 and top
mutant 15 change the edge at which the htx FIFO's read side starts. Two statements were read as a basis for a
check. The interface specification, section Clocks and resets, says that each domain's reset is "released two clock
edges after its input rises" and that "no port accepts a transfer while the logic behind it is in reset: such words
are dropped". The integration notes, section Resets, give the same release, "inside the block two edges of its own
clock after the input rises".

Neither statement fixes a first word. The two edges are those of the domain's reset synchronizer. Each side of a
FIFO leaves reset later, because the reset is carried to the other side and held until the far pointer is seen
reset. The specification, section Resets and modes, says only that the reset is carried. No document gives the
length of that hold, and none says that a word is taken as soon as a domain's reset is released. A small bench of
the two FIFOs alone, with the port's synchronizer in front and each word numbered by the edge at which it is
presented, gave these edges, counted from the rise of the reset input:

.. list-table::
   :header-rows: 1

   * - Event
     - Released RTL
     - Mutant
   * - first ``lrx_data`` word taken by the lrx FIFO
     - 7th ``lrx_clk`` edge
     - 6th (port 109)
   * - htx FIFO read side out of reset
     - 6th ``htx_clk`` edge
     - 5th (port 102), 4th (top 15)
   * - first word written by the htx FIFO, with the line locked
     - 9th ``core_clk`` edge
     - 8th (top 106)

The core edge holds for that bench's clock phase. Every one of these edges lies after the release that the documents
give, so a mutant's extra word is one that the documents allow to be taken. A check of the two statements can't
tell any of the four mutants from the release, and a check of a later edge would be taken from the RTL, so no test
was added. Each mutant needs a sentence that no document has:

- port 109: the ``lrx_clk`` edge, counted from the rise of ``lrx_rst_n`` or ``core_rst_n``, from which the line
  receive FIFO takes the word on ``lrx_data``
- top 106: the first line word that the host transmit FIFO takes after an htx reset, in ``core_clk`` edges after
  the rise of ``htx_rst_n``
- port 102 and top 15: the ``htx_clk`` edge after the rise of ``htx_rst_n`` at which the host transmit FIFO starts
  to read, or how many words an htx FIFO drops while it is full

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
     - Test or reason
     - Run
   * - port
     - 8
     - the hrx 1 overflow synchronizer's first stage is inverted on its way to the second
     - No output after the first core reset. The second stage and the last-value flop both hold the complement,
       so ``overflow`` (their XOR) is unchanged from the third core edge after power-up, and anything that it sets
       before then (STICKY bit 4, a lane restart) is cleared by the core reset, which lasts two edges or more.
     - m1 port, 5698a63
   * - port
     - 20
     - lane 0's marker lock loads its index-zero flag from the running count at a sighting instead of from the
       sighting's own index
     - caught by the relock after a stream jump, lanes 0 and 2
     - m1 port, 5698a63
   * - port
     - 30
     - lane 1's symbol select, part 2, resets to positions 0 and 7 instead of 0
     - No output. The select acts only on aligned words before the lane's first sighting after a core reset. Those
       words carry no marker flag, since the lock is not held, and the deskew reads a ring only from a marker
       entry written after both lanes lock, so it never reads them.
     - m1 port, 5698a63
   * - port
     - 92
     - the test-mode bypass of lane 1's marker-lock reset synchronizer is stuck on
     - No output. Lane 1's marker lock leaves reset on the edge at which ``core_rst_n`` rises, two edges early. In
       those two edges its hrx FIFO still holds the read side in reset, which the lock sees as a restart, and its
       aligner is still in reset, so no word arrives and every register keeps its reset value.
     - m1 port, 5698a63
   * - port
     - 99
     - hrx 1 FIFO entries are written while the write side is held in reset
     - No output. The extra writes go to the entry at the reset write pointer. Both sides are reset together, and
       the read side reads an entry only after the write pointer has passed it, which happens only after that entry
       has been written again after the release.
     - m1 port, 5698a63
   * - port
     - 102
     - the htx FIFO's read side leaves reset after three htx edges instead of four
     - Survives. While the htx clock runs, the write side has no word for the read side at either release. If the
       htx clock is stopped across the release of an htx reset, the write side fills the FIFO, and the read side
       starts one edge sooner, so one word fewer is dropped while it is full. No document fixes how many words an
       overflow drops or at which htx edge the read side starts (see First word after a reset).
     - m1 port, 5698a63
   * - port
     - 109
     - the lrx FIFO's input valid is stuck high
     - Survives. After each release of the write side, the FIFO also takes the word on ``lrx_data`` at the release
       edge, the stream's own word before the first one taken now. The line can then sight a marker in that word a
       period sooner. No document gives the first word taken after an lrx or core reset (see First word after a
       reset).
     - m1 port, 5698a63
   * - top
     - 1
     - port 2's lane 0 lock compares a low bit of the first index with 1 in its last-index test
     - Survives. The compare is three bits wide against the period less one and can differ only when
       ``AM_PERIOD`` is 8 or less, outside the supported 256 to 1,048,575.
     - m1 top, 5698a63
   * - top
     - 12
     - both ring macros of host lane 6 read on every cycle
     - No output. Between reads the read data reaches only ``dsk_rd_data`` of port 3 and the pair check, both while
       the pair is not valid. A read's own data is the same, and the port writes the line FIFO only with
       ``dsk_rd_valid``.
     - m1 top, 5698a63
   * - top
     - 15
     - port 3's htx FIFO read side leaves reset after two htx edges instead of four
     - Survives, as port mutant 102.
     - m1 top, 5698a63
   * - top
     - 21
     - port 3 lane 1's symbol select keeps its value through the core reset
     - No output, as port mutant 30.
     - m1 top, 5698a63
   * - top
     - 97
     - port 2's ltx FIFO flags an overflow when it is full and no word arrives, instead of when a word arrives
     - No output, because the write side never sees 16 entries. The last decision that lets reads go on sees a fill
       of 9 at most, and in this RTL the pairs it still lets through reach the FIFO on the next five core edges, so
       the seen fill peaks at 14. The specification's loop of seven stages allows for 16.
     - m1 top, 5698a63
   * - top
     - 103
     - port 1's symbol mux takes ``dsk_rd_valid`` without the core reset
     - No output. In the core reset the band's valid is low from its first edge. The one edge at which it can
       still be high finds the line FIFO's write side already in reset, which that reset clears at once.
     - m1 top, 5698a63
   * - top
     - 106
     - port 1's htx FIFO write side sees the end of an htx reset one core edge early
     - Survives. The write side starts one core edge sooner and may take one more host word, so ``htx_data`` of
       port 1 begins a word earlier in the stream after an htx reset. No document gives the first word (see First
       word after a reset).
     - m1 top, 5698a63

For mutant 97 a copy of the RTL with a monitor on the ltx FIFO's seen fill was run. The line clock stop of
``phases`` reached 13, and a second stop while the rings still held the first one's backlog reached 14 at every
resume point from 2 to 16 words. That second stop also broke the host streams on the way back and was not kept.

Survivors that remain
---------------------

- port 8, 30, 92 and 99, and top 12, 21, 97 and 103, which can't change any output after the first core reset
- port 102 and top 15, which change only how many words an htx FIFO drops after a stopped htx clock
- port 109 and top 106, which change the first word that an lrx or htx FIFO takes after a reset
- top 1, which needs a marker period of 8 words or less

Bench time
----------

.. list-table::
   :header-rows: 1

   * - Run
     - ``marker_errors``, simulated
     - ``marker_errors``, wall
     - All twelve runs, wall
   * - m0 port
     - 4,778 ns
     - 1.73 s
     - 36.1 s
   * - m1 port
     - 7,616 ns
     - 2.82 s
     - 33.5 s
   * - m0 top
     - 4,778 ns
     - 1.78 s
     - 35.3 s
   * - m1 top
     - 7,616 ns
     - 2.32 s
     - 30.1 s

The totals are the sign-off's ``rtl_simulation_s``. They follow the machine's load, which is why the m1 totals are
the lower ones although m1 simulates more. The test's own cost is therefore taken from the simulated time, 2.8 us
more in ``marker_errors``, which is about 1 s at the simulator's 2.7 us/s. Every total stays under 40 s.

Not checked
-----------

The gate-level runs of the sign-off (``gatesim``) were not run with the new test. The relock checks were also run
on a copy of the RTL with the RTL patch of release 1.1 and raised no failure. Only the default draw was judged.
The edges of First word after a reset come from a bench of the FIFOs alone, not from the project's bench, and
mutants 102 and 15 were not simulated with a stopped htx clock.
