Release 1.2
===========

Release 1.2 has release 1.1's function and takes the hold padding off the port's receive inputs at its cause. A
receive word may change at the clock edge at the pin, and the hrx entries and the lrx pin register captured it on
the same edge, behind the SerDes tree and the entry clock gates, so each bit needed its whole insertion as hold
delay: 1,760 of the port's 2,231 hold buffers. Release 1.2 captures the words on the falling edge instead
(specification, Receive capture), half a period after the word has settled. Both levels are laid out anew from the
RTL on release 1.0's floorplan, with hold repair that times only the signed-off modes.

The change was built twice. Its first form kept release 1.1's rising-edge lrx entries behind a falling-edge pin
register and a rising-edge word register, and missed both power goals (port 20.08 mW, top 228.58 mW). Its second
form, the release, writes the lrx entries on the falling edge as the hrx entries are written, keeps the clock
inverters whole and spends the layout's spare slack on power. The first form's figures stand at the end of this
record (First form).

The release is commit 5971db9. In a fresh clone of it, with an empty build folder and an empty HOME, ``make signoff``
ran from start to end and exited 0 after 11,134 s: SIGNOFF PASS ``gbx_port_1_2`` (27 passed, record 16 of 16 against
``runs/signoff.csv``) and SIGNOFF PASS ``klaipeda_gbx_1_2`` (29 passed, record 16 of 16), with the same figures as
below, and the own checks OPEN only on the top's starting utilization, with ``latency-1.2``, ``xcheck-1.2``,
``check-views-1.2``, ``check-views-reject-1.2`` and ``check-own-checks-reject`` passing. The bench's twelve runs took
45 s in the port's run and 53 s in the top's (``note: the runs took 53 s in all``); a rebuild and sign-off of release
1.0 shared the machine. In the same clone afterwards, ``make check-scan-exception-1.2``, ``fifo-compare-1.2`` and the
three rejection targets passed, and ``make port-compare-1.2`` failed as listed below (``PORT COMPARE FAIL: 176
differences, 0 unknowns, 0 coverage misses``).

The figures below were first taken in a fresh clone of commit d95a948, whose design, tests and layout scripts are those
of the release, with an empty build folder and an empty HOME: ``make views-1.2`` built both levels and their views
(11 minutes), and the steps of ``make signoff`` followed with each level's sign-off run given ``--record``, which
wrote the figures of ``runs/signoff.csv`` (``signoff run ... -j 6 --record``, the port's run, then the top's), and
the own checks beside them. The own checks failed the starting utilization for want of release 1.0's floorplan; the
check was mended in commit e0a2e17 and the own checks were run again in the same clone at that commit, which changes
no design, test or layout file.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - sign-off ``gbx_port_1_2``
     - SIGNOFF PASS, 26 passed (5,906 s)
   * - sign-off ``klaipeda_gbx_1_2``
     - SIGNOFF PASS, 28 passed (4,381 s, after the port's)
   * - own checks at commit d95a948
     - OWN CHECKS FAIL: the utilization of both levels (``missing build/gbx_port/results/asap7/gbx_port/base/2_floorplan.odb``); the rest PASS
   * - own checks at commit e0a2e17, same databases
     - OWN CHECKS OPEN: only the top's starting utilization, which ``signoff/pending`` lists; the rest PASS
   * - ``make latency-1.2``, ``xcheck-1.2``, ``check-views-1.2``, ``check-views-reject-1.2``,
       ``check-own-checks-reject``
     - PASS each, at both commits

Review
------

The plan of the change was reviewed against the requirements before the RTL changed (design review, Release 1.2
receive clocking, rows C1 to C8), and the second form's plan again before its layout was judged (Release 1.2 lrx
capture, second form, rows D1 to D4). These findings changed the work:

- C2: the plan started the lrx write side on its reset release, which moved every line word one ``lrx_clk`` edge
  sooner. Release 1.1's bench caught it: its line clears around a bad marker found no bit kept
  (``BENCH FAIL at 7746.626 ns: line markers: clears around a bad marker kept its bit up to -1000 edges after the
  capture and cleared it from 3``). The first form kept every edge with a rising-edge word register behind the
  falling-edge pin register; the second form keeps them by writing the entries on the falling edge before the
  rising edge of release 1.1.
- C3: the kit's scan flip-flop checks hold at its data input whatever scan_en holds, so sign-off's shift mode times
  the capture-mode paths. Release 1.2's shift constraints leave the scan flip-flops' data inputs out, with the cell's
  function as the reason (its next state is SI whenever SE is 1), and the layout's constraints leave the same paths
  out of hold repair.
- C4 and C6: scan_en and the scan outputs of chains that start on falling-edge registers. The layout times scan_en
  at 4 ns against every scan-enable pin, and every chain ends on a rising-edge register. In the second form the lrx
  domain holds 2,160 falling-edge registers and 15 rising ones, so each of its three chains now takes a share of
  both.
- C8, D1 and D3: the half-cycle paths need the receive clocks' duty cycle, bounded at 45% to 55% in the integration
  notes. The second form's lrx entry enable had +51.2 ps at SS, short of the 56.5 ps that the bound takes, so the
  port's layout and sign-off constraints of release 1.2 now add that term to the setup and hold uncertainty of every
  path between the two edges of a receive clock.
- D2: the second form was accepted on the power of the workload, estimated for each layout and measured by the
  sign-off run.

The review of the second form ran the revised lrx FIFO beside release 1.1's in a simulation of its own: 40 random
runs of each reset alone, overflow and stopped clocks delivered 454,874 words and 23,348 overflow pulses with no
difference on the read side. That simulation is not kept in the repository.

The remedy not taken, a shallow clock branch of its own for the capture registers, was not laid out. The SerDes
skew limit of 80 ps bounds how far such a branch can lead its domain, so each bit would keep at least the branch's
own insertion as hold delay (about 140 ps at FF today), and release 1.0's attempt at a 50 ps lead made the tree
builder delay the rest of the domain instead (``hold_padding.rst``).

Layout
------

The second form was laid out eight times on the port (runs r12-4 to r12-11 in ``runs.rst``), each judged by its
final timing, its cell area and its workload power. Power was measured by the sign-off run for r12-4 and r12-5 and
estimated for the others by ``flow/power_estimate.tcl``, which extracts a final DEF as sign-off does and prices it
with r12-5's sign-off activity. On r12-5's own DEF it gave sign-off's 19.710 mW exactly; on later layouts it reads
the cells that r12-5 lacked at a default activity, and on the release it read 0.08 mW above the sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS (flow)
     - Cell area (um2)
     - Power (mW)
   * - r12-4
     - lrx entries on the falling edge, three clock inverters kept whole, regular-threshold receive buffers, scan
       input buffers beside their pins
     - +51.2 ps
     -
     - 19.481 (sign-off power run)
   * - r12-5
     - chains end on a rising edge, duty-cycle term in the constraints
     - +17.0 ps
     - 7,858.7
     - 19.710 (sign-off power run)
   * - r12-6
     - power recovery after the tree's repair, BUFx3 receive buffers
     - +20.5 ps
     - 7,812.1
     - 19.404
   * - r12-7
     - duty-cycle term only once the tree stands
     - +9.3 ps
     - 7,792.1
     - 20.386
   * - r12-8
     - r12-6 with regular-threshold clock leaves and every x2 and x3 register back at x1
     - +14.8 ps
     - 7,767.4
     - 19.487
   * - r12-9
     - r12-6 with regular-threshold clock leaves
     - +12.7 ps
     - 7,814.6
     - 19.343
   * - r12-10
     - receive capture registers back at x1
     - +12.9 ps
     - 7,760.3
     - 19.332
   * - r12-11
     - receive port buffers at BUFx2 (the release)
     - +14.5 ps
     - 7,748.8
     - 19.248; 19.172 in the release's sign-off run

Three causes were read off these runs. The duty-cycle term made every receive word miss its pin budget before the
tree, under ideal clocks, so placement upsized the 2,160 capture registers (SDFHx3 in the hrx entries, SDFHx2 in
the lrx pin register), and the tight lrx entry enable held back the repair's own recovery of area and threshold
across the port (r12-5 against r12-4: 0.23 mW). Leaving the term out until the tree stood (r12-7) gave a different
tree with 0.75 mW more clock power, so the release keeps r12-6's constraints and placement steps and mends after
the tree: the
capture registers and their port buffers go back to their smallest sizes, the leaf clock buffers take the regular
threshold, and a power recovery after the repair gives the spare slack of every other path to power
(``flow/release_1_2/cts_timing.tcl``). Setting every register back to x1 (r12-8) cost about 300 repair buffers that
drew more than the registers saved. r12-6 to r12-8 ran at 10 or 12 threads and the others at the flow's 8, which
the clean build uses, so their trees differ from the release's for that reason too.

The ports, macros, clock gates and core clock trunk buffers of the top stand where release 1.0 placed them, both
outlines are release 1.0's, and the LEF pins of both levels are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timing on the final database)
     - Port
     - Top
   * - setup slack at SS, function, with the duty-cycle term
     - +14.5 ps
     - +44.7 ps
   * - hold slack at FF, function
     - +10.3 ps
     - +10.2 ps
   * - routing markers after detailed routing
     - 0
     - 0
   * - starting utilization, outline
     - 58.5%, release 1.0's 112.428 x 115.560 um
     - 16.4%, release 1.0's 148.608 x 471.690 um

.. image:: gbx_port_route_1_2.png
   :alt: release 1.2's routed port

.. image:: klaipeda_gbx_route_1_2.png
   :alt: release 1.2's routed top

Both pictures are drawn from the final DEFs by ``flow/picture.tcl`` and scaled down by ``make pictures-1.2``.

The half-cycle paths, read on the port's final database at SS with the flow's constraints, which hold the
duty-cycle term: the worst receive word into an hrx entry keeps +73.4 ps of setup and into the lrx pin register
+131.5 ps, the worst hrx entry enable +29.9 ps and the worst lrx entry enable +14.5 ps (+18.3 ps in sign-off).

Two builds
----------

The main build laid out both levels of the release and wrote their views apart from the clone, from the same
commit's files at the flow's 8 threads. Its final DEFs, GDS files and netlists of both levels and all 24 hand-off
views are byte for byte the clone's. Runs of the same layout at another thread count give another clock tree, which
is why the layout rows r12-6 to r12-8 do not repeat at the flow's setting.

Reset behaviour and tests
-------------------------

The interface specification states the first word taken after a reset of each domain alone, the edges at which
the host and line transmit FIFOs start, and the words that a full htx FIFO takes and drops with its clock stopped
across an htx release (Clocks and resets, First word after a reset). The figures hold for releases 1.1 and 1.2,
because release 1.2 keeps every edge of 1.1. Release 1.2's bench patch (``release_1_2/50_tests.patch``) checks them
in the traffic of ``reset_serdes`` and ``reset_core``, an access in the first cycle after each reset included. A
copy of the RTL whose FIFO sides leave reset one edge early failed each new check with its own message. On release
1.0's draw the checks catch the four survivors that lacked a sentence (port 102 and 109, top 15 and 106), and the
port catches 28 of 30 and 18 of 20 in control, the top 27 of 30 and 18 of 20 (``mutant_survivors.rst``). The bench
passes on the second form's RTL on both levels' configurations.

Comparison with release 1.1
---------------------------

Two kept simulations run release 1.2's RTL beside release 1.1's on one seeded stimulus, with receive words that
change 1 to 450 ps after the rising edge, clocks of 45% to 55% duty, resets of each domain alone (some with the
clock stopped inside the reset), stopped clocks and overflows. ``make fifo-compare-1.2`` compares the hrx and lrx
FIFOs' read side every core cycle, and ``make port-compare-1.2`` compares every output of the whole port each core
cycle and at each edge of its SerDes clocks, with traffic that locks both lanes and the line.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make fifo-compare-1.2`` (seed 1, 2,000 episodes, 13 s)
     - ``FIFO COMPARE PASS: hrx 92918 words 8720 overflow pulses, lrx 89712 words 8723 overflow pulses, 116149 core
       cycles, rd_data with rd_valid low excluded: hrx 124, lrx 0``
   * - ``make port-compare-1.2`` (seed 1, 200 episodes, 73 s)
     - ``PORT COMPARE FAIL: 176 differences, 0 unknowns, 0 coverage misses``
   * - ``make fifo-compare-reject-1.2``, ``make port-compare-reject-1.2``
     - pass: the copies with the lrx entries on the rising edge, a stuck hrx bit and an unknown hrx bit each fail
       with differences of their own (``FIFO COMPARE FAIL: 113374 differences``, ``PORT COMPARE FAIL: 189882
       differences``, ``98293``, ``203048``)

Every one of the port's 176 differences is ``dsk_wr_data_0`` or ``dsk_wr_data_1`` while its ``dsk_wr_valid`` is
low, in data bits 119 to 0 (``differences 153 x dsk_wr_data_0 with dsk_wr_valid_0 0, data bits only``). Each
follows an hrx reset asserted alone while ``hrx_clk`` was low, just after the falling edge at which release 1.2
wrote an entry that release 1.1 never writes. The FIFO's read register loads that entry while its read side is in
reset, and where the lane's aligner holds the shift of an earlier lock, part of the word reaches the lane's output
register until the next valid word. No valid word, lock, event, register value or transmit word differed, and no
lrx difference reached an output, because the lrx entry enable is cleared only at a rising edge and both releases
write the entry. The interface specification now states the difference (First word after a reset, and
``dsk_wr_data_<l>`` is defined only with its valid). The top's deskew writes its rings only on valid, which was
read in its RTL and not simulated beside release 1.1. ``make port-compare-1.2`` compares without exclusions and
stays a listed miss. The FIFO comparison excludes only read data with read valid low that release 1.2 wrote at a
falling edge on which a reset was asserted, and counts those cycles in its last line.

Shift mode exception
--------------------

The shift constraints of release 1.2 take every path to a scan flip-flop's data input out
(``set_false_path -to $scan_data_pins``), and sign-off lists that exception as one that needs the project's proof.
``make check-scan-exception-1.2`` proves it on the final netlists of both levels. It reads each scan master's next
state from the kit's Liberty files of every threshold and corner, and shows that with SE high the next state
follows SI and not D. It traces every scan flip-flop's SE pin to the ``scan_en`` port through buffers with an even
count of inversions, and finds the mode's ``set_case_analysis 1`` on ``scan_en``::

   PASS scan_exception gbx_port 14052 scan flip-flops of 6 masters take SE from scan_en and ignore D with SE high, in 9 Liberty files
   PASS scan_exception klaipeda_gbx 2626 scan flip-flops of 1 masters take SE from scan_en and ignore D with SE high, in 9 Liberty files

``make check-scan-exception-reject`` sees it fail on an enable through one inverter, on a next state that reads D
with SE high, and on a mode without the case analysis.

Bench time
----------

The sign-off command gave the twelve runs' total as 45 s in the port's run (``note: the runs took 45 s in all; over
40 s makes gatesim and mutants slow``) and 52 s in the top's run. The release's twelve runs simulate the same traffic as
the first form's, whose runs took 46 s and 53 s; release 1.1's bench took 37 to 39 s, and the first-word checks add
about 3 us of simulated time to ``reset_serdes`` and ``reset_core``. Every run shared the machine with other work
(the clone's own checks and a CI lane beside the port's run). No unloaded timing of the twelve runs was taken, so the
total stays listed over 40 s.

Hold buffers by class
---------------------

Counted by ``flow/hold_classes.tcl`` on the final databases, which follows each buffer that hold repair adds
(``hold*``) through buffers to its port or logic driver and down to its loads. The data class holds paths of
function mode into data inputs; in release 1.1 it also held the capture-mode paths into the transmit registers,
which release 1.2 leaves out.

.. list-table::
   :header-rows: 1

   * - Class
     - Port, release 1.1
     - Port, release 1.2
     - Top, release 1.1
     - Top, release 1.2
   * - receive inputs (hrx and lrx words)
     - 1,760
     - 0
     -
     -
   * - deskew read inputs into the symbol mux
     - 253
     - 243
     -
     -
   * - scan hops and scan inputs
     - 109
     - 118
     - 65
     - 87
   * - register bus and configuration inputs
     - 32
     - 29
     - 45
     - 10
   * - data inputs of other registers (function mode; in release 1.1 also capture mode)
     - 71
     - 52
     - 1
     - 0
   * - deskew macro write inputs and other
     - 6
     - 11
     - 549
     - 721
   * - total
     - 2,231
     - 453
     - 660
     - 818

The port's receive inputs take no hold buffer and its total falls to 453, within the aims of at most 100 and at most
600. No buffer is added for capture mode, because the layout's constraints leave those paths out of repair; the 52
left on data inputs sit on function-mode paths, about 30 more than in the first form, where the lrx entries took
their word from a rising-edge register. The top takes 158 more than release 1.1's top, nearly all on the deskew
macros' write inputs; the paths behind them were not traced. The top has no hold-buffer target.

Before and after
----------------

Release 1.1's figures are those of its release run (``release_1_1.rst``). Setup is at SS and hold at FF, the worst
of func and shift. The top's cells and cell area of release 1.2 are counted on the final DEF as sign-off counts
them (no fill, decap, tap or macro).

.. list-table::
   :header-rows: 1

   * - Figure
     - Port 1.1
     - Port 1.2
     - Top 1.1
     - Top 1.2
   * - placed cells
     - 40,607
     - 38,584
     - 18,384
     - 18,115
   * - cell area (um2)
     - 7,924.2
     - 7,748.8
     - 2,287.1
     - 2,245.0
   * - workload power (mW, TT)
     - 19.34
     - 19.172
     - 226.3
     - 225.33
   * - setup slack
     - +90.7 ps
     - +18.3 ps
     - +83.9 ps
     - +46.3 ps
   * - hold slack
     - +6.9 ps
     - +8.7 ps
     - +7.1 ps
     - +8.0 ps
   * - static IR drop
     - 0.24%
     - 0.34% (2.38 mV)
     - 0.94%
     - 0.88% (6.13 mV)
   * - flat hold across both levels at FF
     - 
     - 
     - +8.9 ps
     - +10.2 ps
   * - flat setup across both levels at SS
     - 
     - 
     - +84.7 ps
     - +48.9 ps
   * - core_clk insertion, block-wide
     - 
     - 
     - 452.1 ps
     - 465.6 ps
   * - core_clk skew, block-wide and in a port
     - 20.0 ps
     - 39.0 ps
     - 77.9 ps
     - 97.3 ps
   * - trunk arrivals at the port clock pins
     - 
     - 
     - 4.1 ps
     - 4.2 ps
   * - SerDes insertion and skew, worst
     - 
     - 
     - 249.5 ps, 8.6 ps
     - 319.9 ps, 8.5 ps
   * - standby over workload, standard cells at TT
     - 
     - 
     - 2.1%
     - 2.2% (2.376 of 108.322 mW)

The port's setup slack fell from +90.7 ps to +18.3 ps because its worst path is now a half-cycle path that also
carries the duty-cycle term; its hold, flat timing and every clock figure stay within their limits.

Power
-----

The port draws 19.172 mW in the workload, 0.17 mW below release 1.1's 19.34 mW and 0.90 mW below the first form.
Summed by ``flow/power_by_kind.py`` from the sign-off run's table of instances
(``build/signoff/gbx_port_1_2/power/instances.tsv``):

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.2 (mW)
     - Instances
   * - registers
     - 10.282
     - 14,194
   * - clock buffers and inverters
     - 2.996
     - 674
   * - clock gates
     - 0.030
     - 48
   * - hold buffers
     - 0.047
     - 453
   * - input port buffers
     - 0.292
     - 760
   * - output port buffers
     - 0.982
     - 790
   * - other buffers
     - 0.627
     - 1,616
   * - logic
     - 3.917
     - 20,049
   * - total
     - 19.172
     -

Against release 1.1's sums in its record (see First form), the hold buffers save 0.39 mW, while the input port
buffers, which now drive the capture registers themselves, take 0.09 mW more, the registers 0.04 mW more, and
output port buffers, other buffers, logic and clock gates together 0.08 mW more; the clock tree is level with
release 1.1's. The release's tree has 674 buffers and inverters against the first form's 861, with the three
inverters of the receive branches kept whole.

The top draws 225.33 mW in the workload with its four ports and sixteen macros, 1.0 mW below release 1.1's 226.3 mW
and 3.25 mW below the first form: the ports and macros take 213.19 mW and the top's own cells 12.14 mW, of which
2.98 mW is clock.

Worst paths
-----------

Read in the sign-off runs' timing reports of the clone (``build/signoff/<config>/timing/<mode>/<corner>``):

.. list-table::
   :header-rows: 1

   * - Level and check
     - Slack
     - Path
   * - port, setup, func at SS
     - +18.3 ps
     - ``u_lrx_fifo.write_gray[1]`` to the enable of ``u_lrx_fifo.g_entry[6].u_entry_gate``: the half-cycle path from
       the rising-edge pointer to the entry gate on the inverted clock, after the 56.5 ps of the duty-cycle term
   * - port, hold, func at FF
     - +8.7 ps
     - ``u_am_lock_1.lock_data[102]`` to ``u_am_lock_1.out_data[102]``
   * - port, hold, shift at FF
     - +9.4 ps
     - the scan hop ``u_ltx_fifo.ltx_data[147]`` to ``u_ltx_fifo.ltx_data[134]``
   * - top, setup, func at SS
     - +46.3 ps
     - ``u_port_2``'s ``scan_out`` through the column to ``scan_out[32]``, the 1 ns bound of an idle scan output
   * - top, hold, func at FF
     - +8.0 ps
     - ``cfg_in_data[20]`` to ``u_cfg_decoder.in_data[20]``

The port's worst setup is the lrx entry enable, the path that the second form made a half-cycle path; with a 50%
duty cycle it keeps 74.8 ps.

Report lines
------------

From the port's sign-off run in the clone::

   PASS  slack        42 of 42 items passed, 428 s
   PASS  electrical   13 of 13 items passed, 427 s
   PASS  clocks       25 of 25 items passed, 2433 s
   PASS  bench        21 of 21 items passed, 2990 s
           note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   PASS  power        8 of 8 items passed, 3136 s
   PASS  ir           2 of 2 items passed, 3766 s
   PASS  gatesim      24 of 24 items passed, 5056 s
   PASS  mutants      2 of 2 items passed, 5232 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=7748.8 ... power_mw=19.172 ... setup_slack_ns=0.018251 hold_slack_ns=0.008745 ...
   SIGNOFF PASS gbx_port_1_2: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Its goals: ``cell_area_um2: 7748.8 (at most 7924.2)``, ``power_mw: 19.172 (at most 19.34)``, ``die_area_um2: 12992
(at most 12992)``. The lock reads ``N/A`` in the clone, which has no locked folder beside it; the main build's
``signoff lock`` compares the locked files.

From the top's sign-off run in the clone::

   PASS  slack        39 of 39 items passed, 102 s
   PASS  electrical   13 of 13 items passed, 102 s
   PASS  power        23 of 23 items passed, 1432 s
   PASS  ir           2 of 2 items passed, 1769 s
   PASS  bench        36 of 36 items passed, 2614 s
           note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 4156 s
   PASS  mutants      2 of 2 items passed, 4375 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... cell_area_um2=2245 ... power_mw=225.33 ... setup_slack_ns=0.046306 hold_slack_ns=0.007989 ...
   SIGNOFF PASS klaipeda_gbx_1_2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its goals: ``850.19 (at least 849)``, ``70097 (at most 70097)``, ``225.33 (at most 226.3)``; its levels check
``build/signoff/gbx_port_1_2/report.json says PASS``; IR drop ``0.87643 % (at most 1.5), 6.13 mV at
u_ram_4_1.u_macro``.

From the own checks in the clone at commit e0a2e17::

   PASS clock_tree_gbx_port 12 figures within limits at SS, closest lrx_clk insertion 291.3 ps of 350
   PASS clock_tree_flat 47 figures within limits at SS, closest core_clk skew block-wide 97.3 ps of 100
   PASS trunk 4.2 ps between partition clock pins at SS
   PASS gate_timing worst hold slack 186.0 ps at FF (u_gate_group_1.u_icg/ENA)
   PASS flat_timing worst hold slack 10.2 ps at FF in func
   PASS utilization_gbx_port starting 58.5% (7312.7 of 12504.4 um2 placeable)
   OPEN utilization_klaipeda_gbx starting 16.4% (1294.7 of 7912.6 um2 placeable), listed as top_start_utilization
   PASS slvt_share_gbx_port 0.0% (0 of 38584 cells)
   PASS slvt_share_klaipeda_gbx 0.0% (0 of 18115 cells)
   PASS standby_power 2.2% (2.376 of 108.322 mW, standard cells at TT)
   PASS scan_shift_gbx_port 16 chains 14052 flops 0 mismatches
   PASS scan_shift_klaipeda_gbx 72 chains 58834 flops 0 mismatches
   OWN CHECKS OPEN: utilization_klaipeda_gbx (signoff/pending)
   PASS latency-1.2
   PASS xcheck-1.2
   PASS check-views-1.2
   PASS check-views-reject-1.2
   PASS check-own-checks-reject

The run at commit d95a948 gave the same lines, ``check-own-checks-reject`` among them, but for the utilization of
both levels, which failed for want of release 1.0's floorplan.

Flat timing at SS keeps +48.9 ps of setup (``SS setup 48.9 ps, hold 35.7 ps``), so the idle scan input's bound
that the first form missed is met.

First form
----------

The first form's layout (commit 202ba4a, main build) passed every sign-off check but the power goals: the port drew
20.076 mW and the top 228.58 mW. Its port held 39,024 placed cells and 7,856.5 um2 of cells, 428 hold buffers, and
+96.8 ps of setup and +8.8 ps of hold in sign-off; its top +31.0 ps and +10.6 ps. Flat timing missed the 1 ns bound
of an idle scan input by 64.8 ps (``scan_in[62]`` into port 3, through 17 buffers of the top and the port's scan
input buffer beside the chain's first register). By kind of cell its port drew, against release 1.1:

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.1 (mW)
     - First form (mW)
     - Change
   * - registers
     - 10.24 (14,194)
     - 10.72 (14,434)
     - +0.48
   * - clock buffers and inverters
     - 2.99 (561)
     - 3.43 (861)
     - +0.44
   * - hold buffers
     - 0.44 (2,231)
     - 0.05 (439)
     - -0.40
   * - input port buffers
     - 0.20
     - 0.43
     - +0.23
   * - output port buffers, other buffers, logic, clock gates
     - 5.48
     - 5.46
     - -0.02
   * - total
     - 19.34
     - 20.08
     - +0.73

The registers' rise came with the 240 added word registers, the clock's with the 256 inverters that the flow cloned
beside the registers and gates of the inverted branches, and the input port buffers' with LVT BUFx6f cells kept at
the sizes that placement gave them. A clean clone of commit 202ba4a reproduced every layout file and view of the
first form but the top's final DEF, whose own rule ``make signoff`` did not ask for; the final stage's rule now
writes it.

Failed or not checked
---------------------

- The clone of commit d95a948 ran the steps of ``make signoff`` with ``--record`` added, so its record check read
  ``N/A``; the whole ``make signoff`` at commit 5971db9 compared the 16 recorded figures of each level and passed.
- A first run of the own checks at commit e0a2e17 overlapped a leftover run of the same checks in the same folder,
  and its standby check failed on the activity file that both wrote (``standby.saif ends early or has no DURATION or
  TIMESCALE``). Both were stopped and the checks run again alone; that run is the one given.
- The bench's twelve runs took 45 s in the port's run and 52 s in the top's, over 40 s, on a shared machine (see Bench
  time). No unloaded timing was taken.
- The block-wide core_clk skew is 97.3 ps against the 100 ps limit. The ports' leaves at the regular threshold took
  each port's own skew from 25.1 ps (first form) to 39.0 ps.
- The lrx entry enable keeps 18.3 ps of setup at SS after the 56.5 ps of the duty-cycle term.
- The power of layouts r12-6 to r12-11 was estimated, not measured, by ``flow/power_estimate.tcl`` with r12-5's
  activity; only r12-4, r12-5 and the release were measured by the sign-off command.
- The review's own side-by-side simulation of the revised lrx FIFO is not kept. Its place is taken by
  ``make fifo-compare-1.2`` and ``make port-compare-1.2`` (Comparison with release 1.1), which were written after the
  release's layout and are not part of ``make signoff``.
- ``make port-compare-1.2`` fails: the port's ``dsk_wr_data_<l>`` differs from release 1.1's while
  ``dsk_wr_valid_<l>`` is low after an hrx reset alone (176 core cycles in seed 1). It stays in as a listed miss.
  That no top output differs was read in the top's RTL, not simulated.
- The shift exception's proof (``make check-scan-exception-1.2``) was written after the release's sign-off run and
  is not part of ``make signoff``; it was run on the main build's final netlists.
- ``make signoff-1.0`` in a fresh clone of commit 5971db9 passed on both levels (release 1.0's record, Rebuilt at
  commit 5971db9). ``make signoff-1.1`` was started in the same clone after it and stopped unfinished, during the
  top's DRC, for want of session time; release 1.1 was not signed off again at this commit.
- ``.ci/run`` in a fresh clone of commit 775029b with an empty HOME passed (17 passed, 0 failed) but took 1,801 s on
  an otherwise idle machine, over the 20 minutes aimed at; the testbench lanes set the time (top 1,799 s, port
  1,597 s). The flow lane alone, on commit d95a948, passed 15 steps in 533 s.
- The shallow-branch remedy was not laid out.

