Release 1.3
===========

Release 1.3 has release 1.2's function, unchanged, laid out anew from release 1.2's netlists on release 1.0's
floorplan as a base for later metal-only changes. Both levels carry spare modules (specification, Spare cells). The
port keeps release 1.2's clock tree, the deskews' ``in_data`` registers take the tree's own arrival instead of the
macros' early clock (specification, Skew budget), and the top's trees are balanced with an aim. The outlines, pins, partition
and macro placement, PLL keep-out and core clock trunk are release 1.0's.

The release is commit 371b217. In a fresh clone of it with an empty build folder and an empty HOME, ``make signoff
SIGNOFF_ARGS=--record`` built both levels, wrote their views and ran each level's sign-off with ``--record``, which
wrote release 1.3's rows of ``runs/signoff.csv`` (so its record check was not judged), with the own checks and the
release's further checks beside it. The port ended in SIGNOFF PASS. The top's step stopped at once
(``SIGNOFF ERROR: .../klaipeda_gbx_1_3 holds files that signoff did not write``): the sign-off processes of an
earlier release run, at commit 3efadcd, had been stopped while the clone's folder was laid anew and left their
tracebacks in it. That folder was removed and the top's step was run again in the same clone, same commit, with
the same command, and ended in SIGNOFF PASS. The make exited 2 after 3,824 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - sign-off ``gbx_port_1_3``
     - SIGNOFF PASS, 26 passed (19.196 mW, 7,833.6 um2)
   * - sign-off ``klaipeda_gbx_1_3``, run again in the clone
     - SIGNOFF PASS, 28 passed (225.03 mW), 2,119 s
   * - own checks
     - FAIL: flat timing (below); the rest PASS, the top's starting utilization OPEN as listed
   * - release checks (``own-checks-1.3``)
     - PASS each but ``check-scan-exception-1.3``, which failed on the spare registers (mended in commit 4e3c8ed,
       below), and ``port-compare-1.3``, OPEN as listed (176 differences, each on ``dsk_wr_data`` with its valid low)
   * - ``make signoff-1.2``, fresh clone of commit 3efadcd, beside it
     - exit 0 after 5,876 s: SIGNOFF PASS on both levels (27 and 29 passed), own checks OPEN only on the top's
       starting utilization
   * - ``make signoff-1.1``, fresh clone of commit 371b217, beside it
     - exit 0 after 4,097 s: SIGNOFF PASS on both levels (28 and 30 passed), own checks OPEN only on the top's
       starting utilization

The scan exception proof traced every scan flip-flop's enable to ``scan_en`` and failed on the 84 and 46 spare
registers, whose enable hangs on a tie cell. Commit 4e3c8ed takes a scan flip-flop whose data input and enable both
hang on tie cells as ending no path, counts it apart, and still fails one with a tied enable and a live data input
(a new rejection case). It changes no design, constraint or layout file, and on release 1.3's final netlists::

   PASS scan_exception gbx_port 14052 scan flip-flops of 6 masters take SE from scan_en and ignore D with SE high, in 9 Liberty files, and 84 have D and SE on tie cells
   PASS scan_exception klaipeda_gbx 2626 scan flip-flops of 1 masters take SE from scan_en and ignore D with SE high, in 9 Liberty files, and 46 have D and SE on tie cells

A first release run at commit 3efadcd, with the port's tree built from regular-threshold sink drivers, was stopped
after its port's sign-off: ``SIGNOFF FAIL gbx_port_1_3 (not signed off): 25 passed; failed: goals``
(``cell_area_um2=7957.8``, ``power_mw=20.307``), every other check passing, the spares included.

Spare cells
-----------

``flow/spares.tcl`` places the modules after global placement, and ``flow/spares_fix.tcl`` fixes them after
detailed placement. ``make check-spares-1.3`` reads each level's final DEF with ``signoff/checks/spares.py``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gbx_port``
     - ``klaipeda_gbx``
   * - modules, cells
     - 42, 630
     - 23, 345
   * - share of the placed cells
     - 1.61% of 39,162
     - 1.89% of 18,261
   * - spare cell area
     - 89.4 um2, 1.14% of 7,833.6 um2
     - 49.0 um2 (23 modules of 2.13 um2)
   * - farthest register from a spare register
     - 16.07 um (``u_lrx_fifo.input_word[161]``)
     - 37.56 um (``u_deskew_2.in_data[122]``)
   * - farthest register from a module's centre
     - 15.92 um (``u_htx_fifo.read_word[44]``)
     - 38.28 um (``u_deskew_2.dsk_rd_data_1[66]``)
   * - limit on both distances
     - 20 um
     - 45 um

By master, in each module: two SDFHx1, one DFFASRHQNx1, AND2x2, OR2x2, NAND2x1, NOR2x1, two INVx1, AOI21x1, XOR2x1,
AO22x1, BUFx2, TIEHIx1 and TIELOx1; in the port 84 SDFHx1 (30.6 um2), 42 DFFASRHQNx1 (15.9 um2), 84 INVx1 and 42 of
each other cell. Every check of the plan passed on both levels: the mix of each module, the share, every input on
its module's tie net with each tie net driven by its tie cell alone, no output on a net, every spare FIXED and one
prefix.

The structure check of the sign-off command takes the spares without an ``[[allow]]`` entry: tied inputs and open
outputs are neither constant outputs nor unread inputs of the netlist, and the check passed on both levels.
Equivalence, scan and power took them as well, so no item is open with a ``tool:`` reason. The tie nets were first
given the tie cells' own names (``spare_00_tielo``), which a netlist cannot hold, and the sign-off command stopped
reading the port's netlist. They are now ``spare_<module>_low`` and ``spare_<module>_high``.

``make check-spares-reject`` runs the check on small DEF cases, each of which fails on its own fault only: a spare
input on no net, a module without its XOR, a spare output on a functional net, a spare that is not fixed and a
cell without the prefix; the good case passes, and fails with a stricter share or reach.

.. image:: gbx_port_spares_1_3.png
   :alt: release 1.3's port with its spare modules marked

.. image:: klaipeda_gbx_spares_1_3.png
   :alt: release 1.3's top with its spare modules marked

Both pictures are drawn from the final DEFs by ``flow/spare_picture.tcl``, the spares highlighted, and scaled down
by ``make pictures-1.3``.

Port clock skew
---------------

Release 1.2 built the port's tree with LVT buffers and swapped its leaf buffers to the regular threshold once the
tree stood. Each leaf then slowed by an amount that follows its load, and the port's own core_clk skew rose from
25.1 ps (release 1.2's first form) to 39.0 ps. The first layouts of release 1.3 built the tree with
regular-threshold cells as the drivers of the sink clusters (``-sink_clustering_buffer``), so that the builder
balanced the leaves that stay. The skew came out 32.1 to 32.6 ps, but the tree took 821 to 1,046 cells against
release 1.2's 671, and a whole sign-off run of such a port failed both goals: 7,957.8 um2 of cells and 20.307 mW in
the workload. Release 1.3 therefore keeps release 1.2's tree. With the spares in place it gave 32.5 ps, measured by
the own clock script on the final database, which misses the 30 ps aimed at.

The spread that stays is the tree builder's own. By the timer the leaves' own stage delay ranges from 33 to 63 ps
at SS, and in the first layouts the registers behind the transmit FIFOs' entry gates came out about 30 ps after the
free ones, the gates' own delay at SS, while the builder reported the tree at 10 to 14 ps with 22 ps more to come
from routing (CTS-0912). These were tried and not kept:

.. list-table::
   :header-rows: 1

   * - Change
     - Port core_clk skew
     - Why not kept
   * - regular-threshold sink drivers, skew bound 40 ps (release 1.2's)
     - 32.6 ps
     - 150 more tree cells; power estimate 19.62 mW against the 19.34 mW goal
   * - as above, skew bound 25 ps
     - 32.1 ps
     - 375 more tree cells; 7,957.8 um2 and 20.307 mW in a sign-off run
   * - as above, transmit FIFO entry gates at the low threshold
     - 31.9 ps
     - the builder balanced the faster gates to the same spread
   * - as above, the routed tree evened out again on extracted wires (the router's own repair)
     - 19.7 ps in function mode alone
     - with both modes' constraints the first round cost 13 ps of hold and was undone
   * - as above, sink clusters at most 25 um across
     - 29.4 ps
     - the lrx tree grew by 17 ps, to 363.5 ps of SerDes insertion at the top against the 350 ps limit

The power estimates are ``flow/power_estimate.tcl``'s, priced with release 1.2's sign-off activity, which gives
19.172 mW on release 1.2's own port and 19.368 mW on release 1.3's; the spares take 0.062 mW of it.

Top hold buffers
----------------

The top's hold buffers were traced on release 1.2's final top at FF with its extracted wires: for each input of
each deskew macro, the worst hold path's launch register, the clock arrival there and at the macro's clock pin,
and the hold buffers in its fan-in.

.. list-table::
   :header-rows: 1

   * - Macro inputs
     - Launched by
     - Pins
     - Hold buffers
     - Launch clock at FF
     - Macro clock at FF
   * - write data
     - ``u_deskew_<n>.in_data``
     - 1,024
     - 720
     - 196.0 ps
     - 194.2 ps
   * - write address
     - ``u_deskew_<n>.write_pointer``
     - 112
     - 0
     - 212.4 ps
     - 194.2 ps
   * - write enable
     - ``u_deskew_<n>.in_valid``
     - 16
     - 0
     - 212.5 ps
     - 194.2 ps
   * - read address
     - ``u_deskew_<n>.read_pointer``
     - 112
     - 2
     - 213.1 ps
     - 194.2 ps

The macros need 50 ps of hold at every corner and are clocked 40 ps early for it. Release 1.0 had given the same
lead to the registers that take the ports' deskew words straight from a port pin, which are the ``in_data``
registers, and ``in_data`` drives the macros' write data directly (``ring_write_data = in_data``). The write data
therefore had no lead, 1.8 ps at FF, while the write address and enable, launched by registers without the lead,
kept 18 ps. The port inputs of ``in_data`` held 52.3 ps of hold slack at FF with the lead.

Release 1.3 takes the lead off ``in_data`` (``flow/release_1_3/macro_skew.tcl``). The write data's hold buffers fell
from 720 to 183 in the first layout and to 139 in the release. But ``in_data`` then captures the ports' deskew
words at the top's own arrival, and the words' path from a port register through the port's output buffer to
``in_data`` is short. Where the top's registers ended level with the ports' window or behind it, hold repair padded
those inputs instead: 460 buffers in the release. The top's registers would have to stand about 20 ps ahead
of the ports' centre for the port inputs and 35 ps behind the macros for the write data, which puts the macros
about 80 ps ahead of the ports' latest registers. The RTL serves both paths from one register, so no placement of
the clocks takes both without delay; a register stage between ``in_data`` and the write data, or a write-data
register of its own, would. That is a change of RTL and latency, and release 1.3 keeps release 1.2's RTL.

.. list-table::
   :header-rows: 1

   * - Class (``flow/hold_classes.tcl``)
     - Top, release 1.2
     - Top, release 1.3
     - Port, release 1.2
     - Port, release 1.3
   * - receive inputs
     -
     -
     - 0
     - 0
   * - deskew read inputs into the symbol mux
     -
     -
     - 243
     - 243
   * - scan hops and scan inputs
     - 87
     - 29
     - 118
     - 118
   * - register bus and configuration inputs
     - 10
     - 26
     - 29
     - 34
   * - data inputs of other registers (at the top, the port inputs of ``in_data``)
     - 0
     - 460
     - 52
     - 25
   * - deskew macro write inputs and other
     - 721
     - 139
     - 11
     - 6
   * - total
     - 818
     - 654
     - 453
     - 426

Block-wide skew and the top's balance
-------------------------------------

Release 1.2's block-wide core_clk skew of 97.3 ps was set by the macros: their clock pins stood 40 ps ahead of the
top's registers, which stood 33 ps ahead of the ports' centre, while the ports' registers spread over 54 ps. The
top's trees are balanced onto the ports' window on the global routes (``flow/klaipeda_gbx/clock_window.tcl``), and
once extracted they came out earlier against the ports than that estimate had them: by 25 ps in release 1.2 and by
18 to 32 ps in release 1.3's layouts. Release 1.3 balances with an aim, the top's mean set
``CLOCK_BALANCE_AIM`` later than the ports' centre on the global routes.

The balance had a fault that release 1.3's layouts met. Where the placement step had put a buffer in front of the
port gates, the global-route step, asked to delay the top, found no load of the top on the port gates' net and
inserted eight buffers that delayed nothing. It now walks up past such a buffer to the net where the branches part,
and stops with an error on an empty load list.

.. list-table::
   :header-rows: 1

   * - Top layout
     - Port's tree
     - Aim
     - Top's mean against the ports' centre, final, SS
     - Block-wide skew
     - Top hold buffers
   * - t1
     - regular-threshold sink drivers
     - none
     - -36.9 ps
     - 121.4 ps
     - 451
   * - t2
     - as t1
     - 30 ps later
     - +17.2 ps
     - 54.1 ps
     - 993 (718 on ``in_data``'s port inputs)
   * - t3
     - as t1, entry gates at the low threshold
     - 10 ps later
     - -2.8 ps
     - 68.4 ps
     - 650
   * - t5
     - as t1, bound 25 ps
     - 10 ps later, balance fault
     - -19.9 ps
     - 103.6 ps
     - 787
   * - t6
     - as t5; macro lead 20 ps
     - 10 ps later, balance fault
     - -24.8 ps
     - 77.8 ps
     - 709 (623 on the write data)
   * - t7
     - as t5
     - 5 ps later
     - -20.6 ps
     - about 100 ps
     - 779
   * - t8
     - as t5
     - 25 ps later
     - -2.1 ps
     - 83.5 ps
     - 982 (759 on ``in_data``'s port inputs)
   * - t9
     - release 1.2's tree
     - 25 ps later
     - +12.0 ps
     - 62.1 ps
     - 924
   * - t10, the release
     - release 1.2's tree
     - 10 ps later
     - -4.7 ps
     - 79.4 ps
     - 654 (460 on ``in_data``'s port inputs, 139 on the write data)

The block-wide skew is the own clock script's at SS on the final databases, and the hold buffers are counted by
``flow/hold_classes.tcl``. t4, with the port's sink clusters at most 25 um across, failed the lrx insertion limit
and is left out. Every layout kept the macros' 40 ps lead but t6.

Only t3 and the release met both aims. The shift between the estimate on the global routes and extraction, and the
balance's step of about 16 ps, leave the top's final place some 15 ps uncertain, which is about the width of the
window in which both aims hold.

Before and after
----------------

Release 1.2's figures are those of its release run (``runs/release_1_2.rst``) and release 1.3's those of its own,
with the flow's timing on the final databases where the row says so.

.. list-table::
   :header-rows: 1

   * - Figure
     - Port 1.2
     - Port 1.3
     - Top 1.2
     - Top 1.3
   * - placed cells (sign-off's count)
     - 38,584
     - 39,162 (630 spares)
     - 18,115
     - 18,261 (345 spares)
   * - cell area (um2)
     - 7,748.8
     - 7,833.6
     - 2,245.0
     - 2,285.9
   * - workload power (mW, TT)
     - 19.172
     - 19.196
     - 225.33
     - 225.03
   * - standby over workload, standard cells at TT
     -
     -
     - 2.2%
     - 2.4% (2.606 of 108.358 mW)
   * - static IR drop
     - 0.34%
     - 0.29% (2.03 mV)
     - 0.88%
     - 0.88% (6.14 mV)
   * - setup slack at SS, flow's timing on the final database
     - +14.5 ps
     - +17.5 ps
     - +44.7 ps
     - +69.8 ps
   * - hold slack at FF, flow's timing
     - +10.3 ps
     - +10.1 ps
     - +10.2 ps
     - +10.3 ps
   * - sign-off slack, setup and hold
     - +18.3 ps, +8.7 ps
     - +25.9 ps, +9.3 ps
     - +46.3 ps, +8.0 ps
     - +72.4 ps, +9.9 ps
   * - flat timing across both levels, setup at SS and hold at FF
     -
     -
     - +48.9 ps, +10.2 ps
     - -10.2 ps, +5.7 ps
   * - core_clk insertion, block-wide
     -
     -
     - 465.6 ps
     - 464.8 ps
   * - core_clk skew, in a port and block-wide
     - 39.0 ps
     - 32.5 ps
     - 97.3 ps
     - 79.4 ps
   * - trunk arrivals at the port clock pins
     -
     -
     - 4.2 ps
     - 5.0 ps
   * - SerDes insertion, worst
     -
     -
     - 319.9 ps
     - 339.9 ps
   * - hold buffers
     - 453
     - 426
     - 818
     - 654

Report lines
------------

From the sign-off runs and the own scripts in the release run's clone::

   SIGNOFF PASS gbx_port_1_3: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS klaipeda_gbx_1_3: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS standby_power 2.4% (2.606 of 108.358 mW, standard cells at TT)
   PASS scan_shift_klaipeda_gbx 72 chains 58834 flops 0 mismatches

   PASS clock_tree_gbx_port 12 figures within limits at SS, closest lrx_clk insertion 310.9 ps of 350
   PASS clock_tree_flat 47 figures within limits at SS, closest lrx_clk_0 insertion 339.9 ps of 350
   PASS trunk 5.0 ps between partition clock pins at SS
   PASS gate_timing worst hold slack 179.2 ps at FF (u_gate_group_0.u_icg/ENA)
   FAIL flat_timing worst setup slack -10.2 ps at SS in func 0 ps
   OPEN utilization_klaipeda_gbx starting 16.4% (1294.7 of 7912.6 um2 placeable) ..., listed as top_start_utilization in signoff/pending

From the spare check::

   PASS spares_share 630 spares are 1.61% of 39162 placed cells, at least 1.5%
   PASS spares_share 345 spares are 1.89% of 18261 placed cells, at least 1.5%

Worst paths
-----------

The flat timing's worst hold at FF is +5.7 ps, and its worst setup path is the ``scan_in[59]`` path named under Failed or not checked, whose 18 repeaters of the top (800 ps) and the
port's two scan input buffers (185 ps) take 983.3 ps of the 1,000 ps that the idle chains are given in function.
The sign-off runs' worst setup and hold figures are those of the table above; their paths were not read path by
path for this record.

Comparisons with release 1.1
----------------------------

Release 1.3's RTL is release 1.2's. ``make fifo-compare-1.3``, ``port-compare-1.3`` and ``top-compare-1.3`` run
release 1.2's comparisons again into folders of their own, and ``make signoff`` runs them beside the own checks.

``make top-compare-1.2`` (``tests/top_compare``) runs release 1.2's whole top beside release 1.1's on one seeded
stimulus with traffic that locks every lane, runs each deskew and locks each line, and compares every output each
core cycle and at each edge of its SerDes clock. At seed 1 it passed in 119 s on one core:
``TOP COMPARE PASS: 325118 core cycles, 4625276 SerDes edges``, with resets of each domain alone, stopped clocks,
configuration traffic and gate closings; seeds 2 and 3 passed as well. Inside the top, the port's known
``dsk_wr_data`` difference appeared in 7 runs of seed 1, each with ``dsk_wr_valid`` low in both releases, and no
ring write differed, because the deskew writes its ring and looks for markers only on valid. No top output
differs. ``make top-compare-reject-1.2`` sees it fail on a stuck and on an unknown bit into a deskew
(``differences 45152 x ltx_data_2``, ``unknowns 56891 x ltx_data_2``) and on a stuck bit in register reads
(``differences 4116 x cfg_out_data``).

``make port-compare-1.3`` stays a listed miss (``signoff/pending``, ``port_compare``): the own checks read it as
OPEN with its count of differences while every one is ``dsk_wr_data`` with its valid low, and as FAIL otherwise.

Metal-only rehearsal
--------------------

``make rehearsal-1.3`` copies release 1.3's routed port into a flow variant of its own, and ``flow/rehearsal_1_3.tcl``
puts the inverters of spare module 14 in series on one net: the nearest net to the module between two
combinational gates, with one driver, at most four loads and over 100 ps of setup and hold slack at both corners.
The inverters' inputs leave their tie net, no cell is added, moved, removed or resized, and only the four touched
nets lose their wires and are routed again. The stock final stage then writes the DEF and GDS, and the sign-off
command's ``frozen``, ``equiv`` and ``structure`` checks run with ``signoff/gbx_port_1_3_rehearsal.toml``, whose
``[frozen]`` table starts from release 1.3's final DEF and keeps ``base_layers``, ``ports``, ``pins`` and
``outline``.

On a copy of a release 1.3 port whose tie nets had been renamed as release 1.3 now names them, the stage chose net
``_29219_`` (an AND3 driving one gate, 5.4 um from the pair), rewired it through ``spare_14_inv0`` and
``spare_14_inv1`` with 0 violations from the router, and the checks passed::

   PASS  structure    7 of 7 items passed, 24 s
   PASS  equiv        5 of 5 items passed, 51 s
   PASS  frozen       4 of 4 items passed, 58 s

with 0 cells added, removed, resized or moved and 4 nets rerouted. On the release's own port, in the release run's
own checks, ``make rehearsal-1.3`` and ``make rehearsal-1.3-reject`` passed.

``make rehearsal-1.3-reject`` runs the stage again on the rehearsal's own result, where the inverters are in use,
and sees it stop (FLW-0973).

Failed or not checked
---------------------

- The port's own core_clk skew is 32.5 ps, over the 30 ps aimed at (limit 80 ps).
- The own flat timing check fails: setup -10.2 ps at SS in func, on the path from ``scan_in[59]`` through the top's
  repeaters and the port's scan input buffers to ``u_port_3/u_htx_fifo.read_word[104]/SI``, against the 1,000 ps
  ``set_max_delay`` of the top's function constraints (983.3 ps of arrival, 26.8 ps of setup). The sign-off
  command's slack check passes the top (+72.4 ps setup, +9.9 ps hold in ``signoff run ... --only slack``), because
  the port's views carry no arc through its 185 ps of scan input buffering in func. The layout's constraints do not
  carry the limit, so no repair saw the path. A layout of the same netlists with another aim (t9) failed it by
  8.8 ps too.
- The top's hold buffers meet the 660 aimed at by 6, as one of two layouts out of nine; the cause that stays is the
  RTL's one register for both short paths.
- The new sub-check of the floorplan check, that no spare register is in a chain, has not been seen to fail on a bad
  input.
- The rehearsal's ECO stage runs in one session with both corners loaded, which is not sign-off timing, and nothing
  but the frozen, equivalence and structure checks was run on the rehearsal's layout.
- The experiments of the port's tree that ran outside ``make`` (sink clusters at most 25 um, the routed tree
  evened out) ran at 4 threads and with a shorter list of cells that the layout may not use than ``make`` gives, so
  their figures are a guide only; the layouts t1 to t10 ran through ``make`` at the flow's 8 threads.
- The release run's record check was not judged, because the run wrote release 1.3's figures; no run has yet
  compared against them.
- The top's sign-off step was run a second time in the release clone, after a stale folder from a stopped run kept
  it from starting; the release run's make exited 2.
- The sign-off runs' worst setup and hold paths were not read path by path.
