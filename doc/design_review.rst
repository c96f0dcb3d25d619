Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each finding below is a case
that failed, and the plan and the interface specification now carry the fix. Rows R1 to R15 were found in the plan,
and rows S1 to S5 in the plan as revised for them.

Bench runs are named by their plusargs. Model tests are the tests of the reference model, run by pytest in model/.
The floorplan check is ``tests/check_floorplan.py`` on the placed DEF of each level, and the gate timing, trunk and
clock scripts are the project's own sign-off scripts in ``signoff/checks/``, run on the routed levels.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``gbx_ltx_fifo`` started at half full. The write side saw reads two cycles late and reached 8 of 8 in about a
       third of clock phase sets, and with no stall in the deskew a line word was lost.
     - high
     - The read side starts at a synchronized fill of 2. The write side lowers ``dsk_rd_ready`` before full, and the
       lockstep read waits for it.
     - test=phases, test=workload, model test_ltx_normal_flow_stays_below_stop
   * - R2
     - The two lanes of a port locked in different marker periods, so pairing the first marker written on each lane
       paired marker k with marker k+1. The pair then ran a period apart with no error.
     - high
     - Arm only when both lanes are locked, and start only on markers written within 124 entries of each other.
       Bench periods are at least 256 words.
     - test=skew (lanes on one phase 124 words apart pair with a DESKEW_SKEW of 124, and 125 apart never
       start), test=reset_serdes, model test_no_start_at_125_entries
   * - R3
     - Rotating only to FEC lane 0 left the marker at symbol 0, 4 or 8 of a word, independently per lane. The upper
       lane then ran 4 or 8 symbols off its partner in 2 of 3 lock-ups.
     - high
     - The aligner shifts by bit offset plus symbol position, so that the marker block starts at symbol 0.
     - test=workload, model test_aligned_words_and_tags and test_loopback_identity
   * - R4
     - The latency table left out the wait for the next host word. With a bubble and a separate rotation stage the
       path reached 15 cycles.
     - medium
     - One shift stage over the word pair and a row for the wait of up to 2 cycles, 12 of 14 in total.
     - test=phases
   * - R5
     - htx_clk was free in frequency with no rate adaptation on the host path. At 200 ppm the 8-entry FIFO overflowed
       after 23 us and then every 45 us.
     - medium
     - htx_clk_p is locked to lrx_clk_p and both hrx clocks of a port share one reference, as integration rules. The
       transmit FIFOs flag overflow and underflow.
     - integration notes, test=host_order (an htx period offset sets the htx sticky bit)
   * - R6
     - 130 words of skew, or a 1 us reset of one lane with 20 words of skew, overran a ring with no flag. The pair
       ran 11 or 128 words off while both lanes reported lock.
     - high
     - Overrun detection, and a restart on overrun, a wrong pair, a loss of lock or a closed gate, which empties
       both rings and sets a sticky bit.
     - test=skew, test=reset_serdes (a 1 us reset of one lane at 20 words of skew), model
       test_overrun_on_a_stall and test_pair_mismatch
   * - R7
     - After a stall the ltx FIFO read stale entries and stayed one word from the wrap until a reset. The htx FIFO did
       the same after a loss of line lock.
     - high
     - A deskew restart resets ``gbx_ltx_fifo`` and a loss of line lock resets ``gbx_htx_fifo``, each through its
       carried reset.
     - test=reset_serdes, test=gate (a closed gate runs the ltx FIFO dry, and the stream after the restart is
       checked)
   * - R8
     - A core reset after the header of a three-word write. One data word was taken and the third was decoded as a
       header, and a cut response left the receiver out of step.
     - high
     - ``last`` on both streams. After a core reset the decoder drops input through the next word marked last, and
       ``cfg_in_ready`` falls as soon as the reset is asserted.
     - test=reset_core (a reset just after the header of a three-word write whose data words look like headers,
       and a reset that cuts a response), test=cfg
   * - R9
     - A port's gate closed under traffic with its group gate open. The port's output register froze with valid high
       and its band kept writing the same word into the rings.
     - medium
     - The band ignores ``dsk_wr_*`` while the port is not active, and a closed gate restarts the pair.
     - test=gate
   * - R10
     - Enable registers on an early branch near the root broke the top's 80 ps skew, and the decoder's write into
       them lost the 350 ps insertion difference.
     - high
     - Enable registers are clocked from the balanced tree and placed beside the gates, with 425 ps left for the
       enable path at SS.
     - the gate timing script on the routed top (worst hold slack 180.0 ps at FF, setup met at SS) and the clock
       script (51.7 ps of core_clk skew inside the top, macros included)
   * - R11
     - Outlines taken at 58% from the synthesized netlist. The scan swap put about 9,900 port flip-flops at 67% and
       the top at 57%.
     - high
     - Both outlines come from the cell area after the scan swap.
     - floorplan check on the placed, scan-inserted port (58.0% at the start)
   * - R12
     - A column one third wide left the top at about 17%. Sized for 52% it is a fifth of the width, and the keep-out
       then reaches into the stacks of ports 1 and 2.
     - medium
     - The column width follows from 52% over the placeable area, and the share is reported. The utilization target
       rules where both can't hold, and the stacks of ports 1 and 2 move clear of the keep-out.
     - floorplan check on the placed top: the stacks clear the keep-out, but the top starts at 16.4%, because
       the macro stacks and the line buffer strip, not the cell area, set the column width (listed as open)
   * - R13
     - Trunks 25 ps apart and 80 ps inside each port give 105 ps block-wide, over the 100 ps limit.
     - medium
     - A design budget of 70 ps inside the port and 25 ps on the trunks, with the top's registers inside the ports'
       window.
     - the trunk script (4.4 ps between the port clock pins at SS) and the clock script on the routed levels
       (55.9 ps block-wide, 29.2 ps in each port)
   * - R14
     - At 5 candidates with the set alternating every cycle, a period that is a multiple of 85 words brings every
       marker on one cycle parity, so one set is never searched. Waiting for two markers after the search also
       overshot three periods at 10.
     - medium
     - The search dwells on a set for a period plus one word. The sighting is the first marker and one confirmation
       gives lock.
     - model test_period_170_at_five_candidates and the lock-time tests; test=workload at the RTL's 5
       candidates, with marker periods of 340, 425 and 510 words (multiples of 85), one lane of each such port
       in each candidate set, and the lock-time check
   * - R15
     - Both host lanes numbered their FEC lanes 0 to 3, so the host-bound path could not tell the lane order.
     - medium
     - FEC lanes are numbered 0 to 3 on the lower host lane and 4 to 7 on the upper.
     - test=host_order, model test_loopback_identity
   * - S1
     - The top's flag that ignores a closed port was registered on the gated clock. With the gate closed it never
       fell, so the frozen outputs were taken.
     - high
     - The flag is registered on the ungated core clock one cycle after the enable register.
     - test=gate
   * - S2
     - One correctable bit error in a marker ended the lock and interrupted the port.
     - high
     - A marker is good with at most 2 of 8 fixed symbols wrong (4 of 16 on the line), and only three bad markers in
       a row end the lock. A bad marker that does not end it is still flagged.
     - test=marker_errors (one lane with a single wrong bit in three markers in a row), model marker error tests
   * - S3
     - The first packet after a core reset was discarded with no response, so the user could not tell that it was
       lost.
     - medium
     - The decoder answers the discarded packet with status RESET.
     - test=reset_core, test=cfg
   * - S4
     - An ltx reset left a permanent backlog in the rings, about 40 cycles of added latency.
     - high
     - An ltx reset and any ltx FIFO overflow or underflow report ``dsk_rd_error`` and restart the pair.
     - test=reset_serdes, model test_restart_causes
   * - S5
     - An 8-entry ltx FIFO can't cover the ready round trip to the top, so a stall overflowed it.
     - high
     - 16 entries with a stop level of 10, derived in the specification, section Line transmit FIFO.
     - test=phases, model test_ltx_stall_cannot_overflow

Release 1.2 receive clocking
----------------------------

Release 1.2 moves the capture of the receive words to the falling edge of their SerDes clock (the specification,
section Receive capture). The plan of that change was reviewed against the requirements in the same way, before
the RTL changed. Rows C1 to C8 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan did not say that a FIFO's two sides are reset together. Read so, a reset of the hrx write side
       alone, with the write pointer at 5 and the read pointer at 3, would send a three-bit step of the Gray pointer
       to the core side and let it read about 96 stale words.
     - high
     - None needed in the RTL. Each FIFO carries a reset of either side to the other and holds it until the far
       pointer is seen reset (the interface specification, section Clocks and resets). The plan now says so.
     - test=reset_serdes, test=reset_core, the first-word checks of release 1.2's bench
   * - C2
     - The plan started the lrx write side on its reset release so that it took the same words as before. It takes
       the same first word, but each word one lrx_clk edge sooner, so the word taken last before a reset, the
       words dropped by an overflow and the core edge of every line marker event move by one.
     - medium
     - The plan's change of the write side is dropped. A rising-edge word register behind the falling-edge pin
       register writes every word on the edge of release 1.1, for 240 more flip-flops.
     - test=marker_errors+sticky_markers+sticky_reset, whose line clears failed on the plan's change, the first-word
       checks of release 1.2's bench
   * - C3
     - The kit's scan flip-flop has a hold check on its data input that no scan-enable condition turns off, so
       sign-off's shift mode times the capture-mode paths that the plan left out of hold repair. One such path
       from an lrx pointer register to a core register missed by about 300 ps in the plan's figures.
     - medium
     - The scan flip-flop's next state is its scan input whenever scan_en is high, so no path ends on its data
       input in shift. Release 1.2's shift constraints and its layout constraints both leave those paths out, with
       that reason.
     - sign-off slack in shift, the hold buffer count by class in the release 1.2 record
   * - C4
     - scan_en reaches the 2,160 falling-edge scan flip-flops of a port half a cycle after the rising edge, and no
       sign-off mode times it, because both modes hold it constant.
     - medium
     - The integration notes give the tester's timing of scan_en (at most 4 ns after a rising edge of scan_clk).
       The layout constraints time scan_en against every scan-enable pin at that delay.
     - the layout's timing of scan_en at the clock tree stage (+203 ps at SS), in the release 1.2 record
   * - C5
     - A port chain that starts on a falling-edge flip-flop loses one bit if a rising-edge flip-flop drives its
       scan input.
     - low
     - None needed. The top drives each port chain straight from its own scan_in pin, and its own chains hold top
       registers only.
     - the scan shift simulation of both levels
   * - C6
     - A chain of falling-edge flip-flops alone would launch scan_out half a cycle late and leave about 0.4 ns
       for the route to the tester.
     - low
     - The falling-edge registers of a domain come first in its chains and rising-edge registers follow, so each
       such chain ends on a rising-edge flip-flop. The stitch log gives the count of each.
     - sign-off setup in shift to the scan outputs, the scan shift simulation
   * - C7
     - A throughput limit of 849 Gb/s lets a design pass that drops one word in 850.
     - low
     - None needed. The limit is the requirements' figure, and the bench's stream checkers fail on any lost word.
     - test=workload
   * - C8
     - Every half-cycle path assumes a 50% duty cycle of its SerDes clock, and each point of distortion takes
       11.3 ps from it. No document bounds the duty cycle.
     - low
     - The integration notes bound the receive clocks' duty cycle at 45 to 55%, which the half-cycle paths must
       hold with 56.5 ps of setup slack at SS.
     - the half-cycle slacks in the release 1.2 record

Release 1.2 lrx capture, second form
------------------------------------

The first layout of release 1.2 missed the port's power goal, and most of the excess came from the fix of row C2:
240 rising-edge word registers, and 240 copies of the lrx clock inverter that the stock clock tree step cloned
beside them. In the second form the lrx pin register and the lrx entry gates both take the inverted lrx clock, so
each entry takes the word at the falling edge before the rising edge of release 1.1, on release 1.1's enable, and
the clock inverters are kept whole. The plan of that form was reviewed against the requirements before its layout
was judged, with a simulation that ran it beside release 1.1's FIFO. Rows D1 to D4 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The lrx entry enable becomes a half-cycle path from rising-edge registers to the falling-edge gates. The
       plan's figure of +51.2 ps at SS leaves -5.3 ps once the 56.5 ps of row C8 are taken. At a 45% high phase
       gate e would then miss word n, entry e would keep word n-8, and the core would read the stale word with
       rd_valid high and no overflow.
     - high
     - Release 1.2's layout and sign-off constraints of the port add 56.5 ps to the setup uncertainty of every
       path between the two edges of a receive clock, so the layout's repair meets the bound and sign-off checks
       it.
     - sign-off setup in function mode at SS, the half-cycle slacks in the release 1.2 record
   * - D2
     - The plan gave no power estimate, although the change is made for the power goal. At best it saves the
       0.92 mW of the first form's word registers and cloned inverters, and the tree below each whole inverter
       takes part of that back.
     - medium
     - The change is accepted on the sign-off power run of the workload alone, with the power of each kind of cell
       in the release 1.2 record. The receive port buffers are also kept at the regular threshold.
     - the port's power goal in sign-off, the power table of the release 1.2 record
   * - D3
     - The duty-cycle term of row C8 was applied to setup only. A 55% high phase takes the same 56.5 ps from the
       hold of a path from the rising to the falling edge. No path fails, because the receive word keeps more
       than 350 ps of hold at FF.
     - low
     - The same constraints add 56.5 ps to the hold uncertainty of those paths.
     - sign-off hold in function mode at FF
   * - D4
     - The specification still described the word register and its budget row, row C2 named it as the fix, and
       the plan named no test of its claim that every word keeps its edges.
     - low
     - The specification, section Receive capture, and the integration notes describe the second form. The
       review's own simulation compared the revised FIFO with release 1.1's over 40 random runs of each reset
       alone, overflow and stopped clocks (454,874 words and 23,348 overflow pulses, no difference on the read
       side). That simulation is not kept in the repository. It noted that capture-mode patterns from release 1.1 do not hold for release 1.2, because the
       entries load half a period sooner.
     - test=reset_serdes, test=reset_core, the first-word checks of release 1.2's bench
