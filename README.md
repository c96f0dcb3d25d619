# Klaipeda-GBX

Klaipeda-GBX is the datapath of an 800G active electrical cable retimer: a lane-rate gearbox that carries eight
106.25 Gb/s host lanes (120-bit SerDes words) onto four 212.5 Gb/s line lanes (240-bit words) and back, in ASAP7
with a 1.0 GHz core clock. It is built in two levels: the port partition `gbx_port`, hardened once and placed four
times, and the top `klaipeda_gbx`, which holds the deskew buffer in sixteen 128x64 two-port macros, the deskew
pointers, the configuration decoder, the six regional clock gates and the core clock trunk.

<img src="doc/layout.png" alt="floorplan of the top" height="400">

The picture is the top's floorplan from the routed DEF of the release run, drawn by `flow/floorplan_picture.tcl`: the four ports on
the west, the macro column on the east with the PLL keep-out at mid-height, and the six clock gates at the
root (`doc/layout_root.png` is a close view). The routed pictures of both levels are in `runs/`.

**Release 1.0 is commit 911bfa4, signed off.** From a fresh clone of that commit, with an empty build folder and
an empty HOME, `make signoff` rebuilt both levels to GDS with their views and ended in SIGNOFF PASS on each
(`gbx_port`: 28 passed, `klaipeda_gbx`: 30 passed), and every one of the project's own checks passed on the same
databases. The run is recorded in `runs/release_1_0.rst`. Later commits change records and documents, and the
views check's verdict (`runs/views_check.rst`), not the design or its layout. Items that the specification asks
for and that are not met stay in `signoff/pending` and are listed below.

## Targets and results

Every figure comes from the release run of commit 911bfa4 (`runs/release_1_0.rst`), on the databases that
its `make signoff` built, unless the Run column names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Line-side throughput, 4 ports | at least 849 Gb/s | 850.19 Gb/s | sign-off bench, workload test |
| Latency, host FIFO read to line FIFO write | at most 14 core cycles | 11 core cycles, worst of every test | `make latency` in CI on commit 2172422 (same RTL and bench) |
| Setup, every mode and corner | slack not negative | port +89.4 ps, top +83.9 ps | sign-off slack |
| Hold, every mode and corner | slack not negative | port +6.7 ps, top +7.1 ps at FF; flat across both levels +10.2 ps | sign-off slack, own flat timing |
| Clock uncertainty and derates | 30 ps setup (300 scan), 10 ps hold, 5% OCV | in the SDC | sign-off sdc |
| core_clk insertion | at most 595 ps | 452.1 ps | own clock script |
| core_clk skew | 100 ps block-wide, 80 ps per level | 77.9 ps block-wide; 20.1 ps in each port, 59.2 ps in the top | own clock script |
| Trunk arrivals at the port clock pins | within 25 ps | 4.1 ps at SS, 3.2 ps at FF | own trunk script |
| SerDes clock insertion and skew | at most 350 ps and 80 ps | 249.5 ps and 8.6 ps worst | own clock script |
| Regional gate enables, setup and hold at SS and FF | not negative | worst setup 437.3 ps at SS, worst hold 192.8 ps at FF | own gate script |
| Standby power | at most 15% of sustained | 2.1% (2.361 of 109.989 mW of standard cells, TT) | own standby script |
| SLVT share | at most 32% | 0% at both levels | own script |
| Starting utilization | 58% port, 52% top | 58.1% port; **16.4% top** (not met) | floorplan check; `runs/floorplan_attempts.rst` |
| Channels between ports | at most 10 um | 2.16 um | floorplan check |
| Routing layers | M1-M6 port, M1-M7 top | as set | floorplan check |
| Static IR drop | 1.5% per level | port 0.26%, top 0.94% | sign-off ir |
| Port buffers | a buffer at every switching port | every port buffered | sign-off electrical |
| Marker lock at 5 candidates | at most 3 periods (plan), 6 (requirement) | within 3 periods in every run | sign-off bench |
| Port cells (planned) | 27,000 estimated, 33,700 planned | 33,685 | synthesis |
| Top cells of its own (planned) | 15,000 estimated, 7,300 planned | 7,339 | synthesis |
| Outlines, frozen | port 12,992.2 um2, die 70,097.0 um2 | 112.428 x 115.560 um (12,992.2 um2), 148.608 x 471.690 um (70,096.9 um2) | sign-off goals |
| Hold buffers | under 2,500 port, under 1,000 top | 2,227 port, 660 top | `runs/hold_padding.rst` |
| Coverage, lines and branches | at least 90% | port 98.9% and 97.2%, top 98.4% and 96.3% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | port 27 of 30 and 16 of 20, top 26 of 30 and 17 of 20 | sign-off mutants |
| Workload power | (reported) | port 19.3 mW, top 226.2 mW with the port copies and macros | sign-off power |

## Closed and open

Closed: every sign-off check of both levels in func and shift at SS, TT and FF; the own
scripts for clock insertion and skew, trunk arrivals, SerDes clocks, gate enables, flat timing at SS, TT and FF,
utilization, SLVT share, standby power and the scan shift through all 72 chains; equivalence of the synthesized and
the placed port with its RTL; the latency count in core cycles; the hold buffer aims (`runs/hold_padding.rst`); the
views of both levels and their check against flat timing (`runs/views_check.rst`); the trunk and gate report
(`runs/trunk_report.rst`).

Open, in `signoff/pending`:

- **The top's starting utilization is not met:** 16.4% of its 7,913 um2 of rows against 52%. Three floorplans
  were taken to placement (`runs/floorplan_attempts.rst`): two stacks of two macros a band (16.4%), one stack of
  four a band with tall ports (20.5%, and -406 ps at placement), and two groups of eight against the keep-out
  (21.1%, -378 ps). At 52% the top could have at most 2,492 um2 of rows for its 1,296 um2 of cells, while the two
  port buffer strips alone take 1,757 to 3,174 um2 of rows and the sixteen macros with halos stack to 572 um
  against 469.5 um of core height.

Known weaknesses:

- The port's RTL comparison passes with the two aligners and the line lock listed under `[[retimed]]`, because
  synthesis uses the values that those registers reach from reset; equivalence from reset proves them.
- The receive inputs carry about 1,800 of the port's hold buffers, set by the SerDes trees' insertion and the input
  budget (`runs/hold_padding.rst`). Capture-mode paths, which no mode of the specification times, still get hold
  repair in the layout.
- The port's timing view times the scan and reset bounds, which ignore clock latency, with the port's clock
  insertion built into its arcs (`runs/views_check.rst`); flat timing judges them in full.
- The latency count runs outside the sign-off bench, in the project's own script, because the bench may not reach
  into the design. Words are matched by content, and a word whose span crosses a gated clock is not counted.
- The names of the top's clock balance buffers carry the time at which they were made, so two builds of the top
  differ in those names (and the release DEF lacks the keep-out's routing blockages that the database holds),
  though every placement, wire and figure is equal.
- Surviving mutants are listed in `runs/release_1_0.rst`; they stay as listed misses.

## Building and testing

The test command is `make ci` (run by `.ci/run`): the reference model's tests, the lock, design, bench, mutant and
coverage checks of the sign-off command on both levels, the four-state check, the latency count in core cycles,
synthesis, equivalence of the port's netlist with its RTL, the port's placement with its placement and floorplan
checks, equivalence of the placed port with its RTL in function mode, and the early sign-off of both levels. The
testbench checks of each level run beside the flow in lanes of their own, and `tests/ci.sh flow` runs the flow lane
alone. It ends with a line `N passed, N failed`. On commit 2172422 (the design and tests of release 1.0), in a
fresh clone with an empty build folder and an empty HOME, it ended with 15 passed, 0 failed in 1,067 s. The machine
was not idle for its first 11 minutes, while the release run's last own checks (standby power and the scan shift)
ran beside it; the top's testbench lane set the time.

| Command | What it does |
|---|---|
| `make synth` | synthesizes both levels into `build/<level>/synth.v` |
| `make equiv` | proves the port's netlist equal to its RTL |
| `make equiv-place` | proves the placed port's netlist equal to its RTL, with the test inputs held low |
| `make place` | floorplan, scan swap and stitching, placement of both levels |
| `make route` | both levels to GDS, with the repair of hold on the routed design |
| `make views` | the hand-off views of both levels (see `doc/integration.rst`) |
| `make signoff` | both levels to GDS and views, the whole sign-off run of each, and the own checks |
| `make check-views` | the top's timing views against flat timing at SS and FF |
| `make latency` | the latency count in core cycles on every test, and its check failing on a patched copy |
| `make model` | the reference model's tests |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make -f flow/floorplan_attempts/attempts.mk floorplan-attempts` | the three floorplan attempts for the top, to placement |

`build/` holds every generated file and may be a link to a cache folder. A stage is redone when the content of
its inputs changes. The installed tools are named in `tools/`, whose README gives their versions and the step that
each runs. The project also needs the sign-off command `signoff`, whose verdict alone signs a level off, and the
OpenROAD flow scripts with the ASAP7 platform (`FLOW_HOME`).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the plan: levels, units, clocks, floorplan, and the derived sizes and margins |
| `doc/interface.rst` | ports, framing, registers and configuration packets, as seen from outside |
| `doc/integration.rst` | notes for chip integration, and the hand-off views |
| `doc/design_review.rst` | the review findings, their fixes and the tests that cover them |
| `runs/runs.rst` | the table of runs, with a record of each run that decided something |
| `signoff/pending` | every item not yet met, with its figure |
