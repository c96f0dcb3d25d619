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

**Release 1.1 is commit ee11356.** It adds three sticky bits for bad markers while locked (bits 10 to 12 of
`STICKY`, interface specification, Registers) by an engineering change on release 1.0's routed port, with no
released cell moved, removed or resized, and leaves the top's own layout as released. From a fresh clone of that
commit, with an empty build folder and an empty HOME, `make signoff` rebuilt release 1.0's databases, applied the
ECO and ended in SIGNOFF PASS on the changed port (`gbx_port_1_1`: 28 passed) and the changed top
(`klaipeda_gbx_1_1`: 30 passed), and every own check passed on the changed databases except the top's starting
utilization, which stays open. That open script means that the design is not signed off in full, as the
specification defines it: the sign-off command passes at both levels, and the top's starting utilization stays in
`signoff/pending`. Later commits change records, documents, a picture and CI, not the design, its tests or its
layout. The run is recorded in `runs/release_1_1.rst`, and the integration notes say what changed for chip
integration (Changes in release 1.1).

**Release 1.0 is commit 911bfa4.** From a fresh clone of that commit, `make signoff` ended in SIGNOFF PASS on both
levels (`gbx_port`: 28 passed, `klaipeda_gbx`: 30 passed) with every own check passing (`runs/release_1_0.rst`),
although its utilization script then judged the placed figure, which release 1.1 corrects; judged by the corrected
script, release 1.0's top misses its starting utilization too. `make signoff-1.0` and `make views-1.0` still build
that release and run its sign-off, whose sources, scripts and databases release 1.1 starts from.

Items that the specification asks for and that are not met stay in `signoff/pending` and are listed below.

## Targets and results

Every figure comes from the release 1.1 run of commit ee11356 (`runs/release_1_1.rst`), on the databases that its
`make signoff` built, unless the Run column names another. Release 1.0's figures are in `runs/release_1_0.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Line-side throughput, 4 ports | at least 849 Gb/s | 850.19 Gb/s | sign-off bench, workload test |
| Latency, host FIFO read to line FIFO write | at most 14 core cycles | 11 core cycles, worst of every test | `make latency` in CI on commit 2172422 (release 1.0's RTL; the ECO adds no stage, and the count was not run on the patched RTL) |
| Setup, every mode and corner | slack not negative | port +90.7 ps, top +83.9 ps | sign-off slack |
| Hold, every mode and corner | slack not negative | port +6.9 ps, top +7.1 ps at FF; flat across both levels +8.9 ps | sign-off slack, own flat timing |
| Clock uncertainty and derates | 30 ps setup (300 scan), 10 ps hold, 5% OCV | in the SDC | sign-off sdc |
| core_clk insertion | at most 595 ps | 452.1 ps | own clock script |
| core_clk skew | 100 ps block-wide, 80 ps per level | 77.9 ps block-wide; 20.0 ps in each port, 59.2 ps in the top | own clock script |
| Trunk arrivals at the port clock pins | within 25 ps | 4.1 ps at SS, 3.2 ps at FF | own trunk script |
| SerDes clock insertion and skew | at most 350 ps and 80 ps | 249.5 ps and 8.6 ps worst | own clock script |
| Regional gate enables, setup and hold at SS and FF | not negative | worst setup 437.3 ps at SS, worst hold 192.8 ps at FF | own gate script |
| Standby power | at most 15% of sustained | 2.1% (2.364 of 110.185 mW of standard cells, TT) | own standby script |
| SLVT share | at most 32% | 0% at both levels | own script |
| Starting utilization | 58% port, 52% top | 58.1% port; **16.4% top** (not met, open) | own utilization script on the floorplan DEFs; `runs/floorplan_attempts.rst` |
| Channels between ports | at most 10 um | 2.16 um | floorplan check (release 1.0's floorplan, unchanged) |
| Routing layers | M1-M6 port, M1-M7 top | as set | floorplan check |
| Static IR drop | 1.5% per level | port 0.24%, top 0.94% | sign-off ir |
| Port buffers | a buffer at every switching port | every port buffered | sign-off electrical |
| Marker lock at 5 candidates | at most 3 periods (plan), 6 (requirement) | within 3 periods in every run | sign-off bench |
| Port cells (planned) | 27,000 estimated, 33,700 planned | 33,685 in release 1.0's synthesis, 40,607 placed with the ECO's 267 | synthesis, sign-off size |
| Top cells of its own (planned) | 15,000 estimated, 7,300 planned | 7,339 | synthesis |
| Outlines, frozen | port 12,992.2 um2, die 70,097.0 um2 | 112.428 x 115.560 um (12,992.2 um2), 148.608 x 471.690 um (70,096.9 um2) | sign-off goals |
| ECO: released cells moved, removed, resized | 0 | port 0, 0, 0 (267 added, 547 nets routed again); top 0 added, 0, 0, 0 | sign-off frozen and goals |
| Equivalence of the ECO's netlist with the patched RTL | proved | equivalent in function mode | sign-off equiv; `make equiv-1.1` |
| Hold buffers | under 2,500 port, under 1,000 top | 2,231 port (2,227 of release 1.0 and 4 of the ECO), 660 top | `runs/hold_padding.rst`, ECO log |
| Coverage, lines and branches | at least 90% | port 98.9% and 97.2%, top 98.4% and 96.3% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | port 28 of 30 and 16 of 20, top 26 of 30 and 17 of 20 | sign-off mutants |
| Workload power | (reported) | port 19.34 mW, top 226.3 mW with the port copies and macros | sign-off power |

## Closed and open

Closed in release 1.1, with SIGNOFF PASS at both levels: every sign-off check of both levels in func and shift at
SS, TT and FF, with the `[frozen]` tables of the ECO; the own scripts for clock insertion and skew, trunk arrivals,
SerDes clocks, gate enables, flat timing at SS, TT and FF, SLVT share, standby power, the port's starting
utilization and the scan shift through all 72 chains, on the changed databases; equivalence of the ECO's netlist
with the patched RTL; the patched model's tests and the patched bench at RTL; the hand-off views of release 1.1 and
the check of the top's LEF and DEF against the PLL keep-out (`tests/check_keepout.py`); equal instance names in two
builds of one commit (`runs/repeatable_names.rst`).

Open, in `signoff/pending`:

- **The top's starting utilization is not met:** 16.4% of its 7,913 um2 of rows against 52%. The own
  utilization script prints it as OPEN under `top_start_utilization`. Three floorplans were taken to placement
  (`runs/floorplan_attempts.rst`): two stacks of two macros a band (16.4%), one stack of four a band with tall ports
  (20.5%, and -406 ps at placement), and two groups of eight against the keep-out (21.1%, -378 ps). At 52% the top
  could have at most 2,492 um2 of rows for its 1,296 um2 of cells, while the two port buffer strips alone take 1,757
  to 3,174 um2 of rows and the sixteen macros with halos stack to 572 um against 469.5 um of core height.

Known weaknesses:

- Five mutants of release 1.0's draw survive as listed misses: port 102 and 109, and top 1, 15 and 106. Each
  changes an output only where the interface specification leaves the result open (the words dropped or taken
  first around a reset of one SerDes domain) or below the supported marker period (`runs/mutant_survivors.rst`).
  Release 1.1's own draw on the patched RTL leaves the same survivors, less the port's 20, which a new test catches.
- The top's final DEF of release 1.0 (not its hand-off DEF) carries the keep-out's routing blockages in one build
  and not in another, depending on whether make writes it again from the database (`runs/release_1_1.rst`). Names,
  placements and the DEFs of release 1.1 are repeatable.
- The port's RTL comparison passes with the two aligners and the line lock listed under `[[retimed]]`, because
  synthesis uses the values that those registers reach from reset; equivalence from reset proves them.
- The receive inputs carry about 1,800 of the port's hold buffers, set by the SerDes trees' insertion and the input
  budget (`runs/hold_padding.rst`). Capture-mode paths, which no mode of the specification times, still get hold
  repair in the layout.
- The port's timing view times the scan and reset bounds, which ignore clock latency, with the port's clock
  insertion built into its arcs (`runs/views_check.rst`); flat timing judges them in full.
- The latency count runs outside the sign-off bench, in the project's own script, because the bench may not reach
  into the design. Words are matched by content, and a word whose span crosses a gated clock is not counted.
- The bench's twelve runs take 37 to 39 s together, near the 40 s that the sign-off command asks for, and the
  sticky tests run chained after `marker_errors` because twelve runs is its limit. They cover the host-lane bits on
  ports 2 and 3 and the line bit on ports 0 and 1.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It is centred on release 1.2: the lock, design, bench, mutant and
coverage checks of the sign-off command on both of release 1.2's levels, and a flow lane with release 1.2's model
tests, lock, four-state check, latency count in core cycles, synthesis, equivalence of the port's netlist with its
RTL, the port's placement with its placement and floorplan checks, equivalence of the placed port with its RTL in
function mode, the early sign-off of both levels and the rejection cases of the floorplan and keep-out checks. The
two testbench lanes run beside the flow lane, and `tests/ci.sh flow` runs the flow lane alone. It ends with a line
`N passed, N failed`. The checks of releases 1.0 and 1.1 that no longer fit in the time (their benches, mutants and
coverage, release 1.0's flow through placement and release 1.1's patched sources, model and bench) run with
`make ci-older`.

The flow lane was run on commit 202ba4a in a fresh clone with an empty build folder and an empty HOME, while
sign-off runs shared the machine: 15 passed, 0 failed in 737 s. The whole `make ci` was not run in one piece on
that commit; its two testbench lanes are the lock, design, bench, mutant and coverage checks that the release run's
sign-off of each level contains (`runs/release_1_2.rst`).

| Command | What it does |
|---|---|
| `make synth-1.2`, `make equiv-1.2` | synthesizes release 1.2's levels into `build/<level>_1_2/synth.v`, and proves the port's netlist equal to its RTL |
| `make sources-1.2` | release 1.1's sources with the patches of `release_1_2/` applied, in `build/release_1_2/src` |
| `make place-1.2`, `cts-1.2`, `groute-1.2`, `route-1.2`, `final-1.2` | release 1.2's layout stages of both levels, each with its timing report; `-gbx_port-1.2` or `-klaipeda_gbx-1.2` for one level |
| `make route` | release 1.2's layout of both levels to GDS |
| `make views` | the hand-off views of release 1.2 (see `doc/integration.rst`) |
| `make signoff` | release 1.2: both levels built from a clean checkout, the views, the whole sign-off run of each level, and the own checks, the latency count, the four-state check, the views check and the checks' rejection cases beside them |
| `make signoff-1.1`, `make views-1.1`, `make route-1.1` | release 1.1's sign-off, views and layout (release 1.0 rebuilt, then the ECO) |
| `make signoff-1.0`, `make views-1.0` | release 1.0's own sign-off of both levels and its own checks, and its views |
| `make model-1.2`, `make xcheck-1.2`, `make latency-1.2` | release 1.2's model tests, four-state check and latency count |
| `make check-place-1.2`, `make check-floorplan-1.2`, `make equiv-place-1.2` | the checks of release 1.2's placed port |
| `make check-views-1.2` | release 1.2's top timing views against flat timing at SS and FF |
| `make pictures-1.2` | the routed pictures of release 1.2 in `runs/`, scaled down |
| `make mutants-1.0-tests` | release 1.0's mutant draw on the released RTL with release 1.1's and 1.2's test patches (`runs/mutant_survivors.rst`) |
| `make ci-older` | the landing checks of releases 1.0 and 1.1 |
| `make eco-sources`, `make model-1.1`, `make equiv-1.1` | release 1.1's patched sources, model tests and ECO equivalence |
| `make synth`, `make equiv`, `make equiv-place`, `make place` | release 1.0's synthesis, equivalence and placement |
| `make check-names A=... B=...` | compares two layouts' instance names, masters and placements (`runs/repeatable_names.rst`) |
| `make check-views` | release 1.0's top timing views against flat timing at SS and FF |
| `make latency`, `make xcheck`, `make model` | release 1.0's latency count, four-state check and model tests |
| `make -f flow/floorplan_attempts/attempts.mk floorplan-attempts` | the three floorplan attempts for the top, to placement |

`build/` holds every generated file and may be a link to a cache folder. A stage is redone when the content of
its inputs changes, and every built layout file depends on its inputs' content alone (the stream writer's dates are
cleared from each GDS). The installed tools are named in `tools/`, whose README gives their versions and the step
that each runs. The project also needs the sign-off command `signoff`, whose verdict alone signs a level off, the
OpenROAD flow scripts with the ASAP7 platform (`FLOW_HOME`), and ImageMagick's `convert` for `make pictures-1.2`.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the plan: levels, units, clocks, floorplan, and the derived sizes and margins |
| `doc/interface.rst` | ports, framing, registers and configuration packets, as seen from outside |
| `doc/integration.rst` | notes for chip integration, and the hand-off views |
| `doc/design_review.rst` | the review findings, their fixes and the tests that cover them |
| `runs/runs.rst` | the table of runs, with a record of each run that decided something |
| `signoff/pending` | every item not yet met, with its figure |
