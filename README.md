# Klaipeda-GBX

Klaipeda-GBX is the datapath of an 800G active electrical cable retimer: a lane-rate gearbox that carries eight
106.25 Gb/s host lanes (120-bit SerDes words) onto four 212.5 Gb/s line lanes (240-bit words) and back, in ASAP7
with a 1.0 GHz core clock. It is built in two levels: the port partition `gbx_port`, hardened once and placed four
times, and the top `klaipeda_gbx`, which holds the deskew buffer in sixteen 128x64 two-port macros, the deskew
pointers, the configuration decoder, the six regional clock gates and the core clock trunk.

<img src="doc/layout.png" alt="floorplan of the top" height="400">

The picture is the top's floorplan, which every release keeps, drawn from a routed DEF by `flow/floorplan_picture.tcl`: the four ports on
the west, the macro column on the east with the PLL keep-out at mid-height, and the six clock gates at the
root (`doc/layout_root.png` is a close view). The routed pictures of both levels are in `runs/`.

**Release 1.4** mends five faults of release 1.3's RTL: a host lane or line that slips by a symbol kept its old
alignment, one bit error at a line sighting swapped the host lanes, an `AM_PERIOD` write during a search could stretch
a dwell to the counter's wrap, a marker written while the deskew was idle was passed over for a period, and a gate
closed while the deskew ran let one stray word out after the reopen. The interface specification states the mended
rules (Marker search, Marker lock, Host-bound path, Deskew), the testbench has a test of each that fails on release
1.3's RTL, and both levels are laid out anew with release 1.3's flow, floorplan and spare plan, with layout
constraints that hold every idle scan input within its function-mode bound (`runs/release_1_4.rst`).

**Release 1.4's design and layout are those of commit 2a5b93a.** In a fresh clone of that commit with an empty build
folder and an empty HOME, `make signoff SIGNOFF_ARGS=--record` built both levels and ended in **SIGNOFF OPEN** on the
port (`gbx_port_1_4`: 25 passed; open: the workload power goal, 19.751 mW against below 19.34 mW) and **SIGNOFF OPEN**
on the top (`klaipeda_gbx_1_4`: 26 passed; open: the workload power goal, 227.39 mW against below 226.3 mW, and levels,
which follows the port). Both goal rows stand in `signoff/pending`. The own checks beside them passed flat timing
across both levels (setup +45.5 ps at SS, hold +10.1 ps at FF) and every other check but the top's starting
utilization, which stays listed, and the release's further checks passed. Release 1.4 is therefore not signed off:
the workload power goals of both levels are not met (below). Later commits change records, documents and the
equal-traffic power comparison's configurations and script only.

**Release 1.3** keeps release 1.2's function and lays both levels out anew as a base for metal-only changes: 42
spare modules of 15 cells in each port and 23 in the top, fixed in place with every input tied (specification, Spare
cells). The deskews' `in_data` registers no longer take the macros' early clock, and the top's trees are balanced
onto the ports' window with an aim that allows for extraction (`runs/release_1_3.rst`).

**Release 1.3 is commit 371b217.** In a fresh clone of that commit with an empty build folder and an empty HOME,
`make signoff SIGNOFF_ARGS=--record` ended in **SIGNOFF PASS** on the port (`gbx_port_1_3`: 26 passed; 19.196 mW
against below 19.34 mW, 7,833.6 um2 against below 7,924.2 um2), and the top's sign-off step, run again in the same
clone because a folder left by an earlier, stopped run had kept it from starting, ended in **SIGNOFF PASS**
(`klaipeda_gbx_1_3`: 28 passed; 225.03 mW against below 226.3 mW). The record check was not judged, because the
run wrote the figures that `runs/signoff.csv` now holds. The make itself exited 2: beside the top's stopped step,
the own checks failed flat timing (listed open below) and the scan exception proof, which release 1.3's spare
registers broke and which commit 4e3c8ed mends without changing a design or layout file.

**Release 1.2** keeps release 1.1's function and captures the receive words on the falling edge of their SerDes
clock (specification, Receive capture), which takes the hold buffers off the port's receive inputs, and both levels
are laid out anew on release 1.0's floorplan. Its first form missed both power goals; the second form, the release,
writes the lrx entries on the falling edge too, keeps the clock inverters whole and spends the layout's spare slack
on power (`runs/release_1_2.rst`). **Release 1.2 is commit 5971db9.** In a fresh clone of that commit, with an
empty build folder and an empty HOME, `make signoff` ran from start to end and exited 0 after 11,134 s: the port
ended in **SIGNOFF PASS** (`gbx_port_1_2`: 27 passed, its record check 16 of 16), with 19.172 mW in the workload
against at most 19.34 mW, and the top in **SIGNOFF PASS** (`klaipeda_gbx_1_2`: 29 passed, record 16 of 16), with
225.33 mW against at most 226.3 mW. The own checks beside them passed every check but the top's starting
utilization, which stays listed (OWN CHECKS OPEN), and the latency count, four-state check, views check and the
checks' rejection cases passed. Its figures equal those of the earlier clean clone of commit d95a948, whose design,
tests and layout scripts are the same. The integration notes say what changes for chip integration (Changes in release 1.2).

**Release 1.1 is commit ee11356.** It adds three sticky bits for bad markers while locked (bits 10 to 12 of
`STICKY`, interface specification, Registers) by an engineering change on release 1.0's routed port. From a fresh
clone of that commit, `make signoff` (now `make signoff-1.1`) rebuilt release 1.0's databases, applied the ECO and
ended in SIGNOFF PASS on the changed port (`gbx_port_1_1`: 28 passed) and top (`klaipeda_gbx_1_1`: 30 passed), with
every own check passing except the top's starting utilization (`runs/release_1_1.rst`).

**Release 1.0 is commit 911bfa4.** From a fresh clone of that commit, `make signoff` ended in SIGNOFF PASS on both
levels (`gbx_port`: 28 passed, `klaipeda_gbx`: 30 passed) with every own check passing (`runs/release_1_0.rst`),
although its utilization script then judged the placed figure, which release 1.1 corrects; judged by the corrected
script, release 1.0's top misses its starting utilization too. `make signoff-1.0` and `make views-1.0` still build
that release and run its sign-off: in a fresh clone of commit 5971db9 with an empty build folder and an empty HOME,
`make signoff-1.0` exited 0 after 8,749 s, with SIGNOFF PASS on both levels (`gbx_port`: 27 passed, 19.299 mW;
`klaipeda_gbx`: 29 passed, 226.16 mW) and the own checks OPEN only on the top's starting utilization.

Items that the specification asks for and that are not met stay in `signoff/pending` and are listed below.

## Targets and results

Release 1.4's figures come from its release run (`runs/release_1_4.rst`, Second layout): `make signoff` in a fresh
clone of commit 2a5b93a, with the project's own scripts beside it. Release 1.3's come from its release run in a fresh clone of commit
371b217 (`runs/release_1_3.rst`), release 1.2's from `make signoff` in a fresh clone of commit 5971db9
(`runs/release_1_2.rst`). Release 1.1's are in `runs/release_1_1.rst` and release 1.0's in `runs/release_1_0.rst`.

| Target | Limit | Release 1.3 | Release 1.4 | Run |
|---|---|---|---|---|
| Spare cells, each level | the plan's mix, at least 1.5% of placed cells | port 630 (1.61%), top 345 (1.89%), every module whole | port 630 (1.59%), top 345 (1.91%), every module whole | `make check-spares-1.4` |
| Spare reach, register and module | 20 um port, 45 um top | port 16.1 and 15.9 um, top 37.6 and 38.3 um | port 15.7 and 15.7 um, top 37.8 and 38.3 um | `make check-spares-1.4` |
| core_clk skew, block-wide | at most 85 ps (limit 100 ps) | 79.4 ps | 62.5 ps | own clock script |
| core_clk skew in a port | at most 30 ps (limit 80 ps) | **32.5 ps (not met)** | **38.2 ps (not met)** | own clock script |
| Top hold buffers | traced, mended at the cause, at most 660 | 654 (139 on the write data, 460 on the port inputs of the same registers) | 296 (50 on data inputs, 230 on the macros' write inputs and others, 16 on scan) | `flow/hold_classes.tcl` |
| Port hold buffers on receive inputs, in all | at most 100, at most 600 | 0, 426 | 0, 456 | `flow/hold_classes.tcl` |
| Port cell area, spares included | below 7,924.2 um2 | 7,833.6 um2 (89.4 of it spares) | 7,862.1 um2 (89.4 of it spares) | sign-off goals |
| Port workload power, TT | below 19.34 mW | 19.196 mW | **19.751 mW (not met, listed)**; on equal traffic +0.74% over release 1.3 | sign-off goals, `make power-compare` |
| Top workload power, four ports and macros | below 226.3 mW | 225.03 mW | **227.39 mW (not met, listed)** | sign-off goals |
| Line-side throughput, 4 ports | at least 849 Gb/s | 850.19 Gb/s | 849.81 Gb/s | sign-off bench |
| Latency, host FIFO read to line FIFO write | at most 14 core cycles | 11 (release 1.2's RTL) | 11 | `make latency-1.4` |
| Setup, every mode and corner | not negative | port +25.9 ps, top +72.4 ps | port +33.6 ps, top +83.2 ps | sign-off slack |
| Hold, every mode and corner | not negative | port +9.3 ps, top +9.9 ps | port +8.8 ps, top +8.0 ps | sign-off slack |
| Flat timing across both levels | not negative | **setup -10.2 ps at SS (not met)**, hold +5.7 ps at FF | setup +45.5 ps at SS, hold +10.1 ps at FF | own flat timing |
| core_clk insertion | at most 595 ps | 464.8 ps | 446.3 ps | own clock script |
| Trunk arrivals at the port clock pins | within 25 ps | 4.7 ps at SS | 5.2 ps at SS | own trunk script |
| SerDes clock insertion | at most 350 ps | 339.9 ps (lrx) | 323.3 ps (lrx) | own clock script |
| Standby power | at most 15% of sustained | 2.4% (2.606 of 108.358 mW) | 2.4% (2.588 of 109.444 mW) | own standby script |
| SLVT share | at most 32% | 0% at both levels | 0% at both levels | own script |
| Starting utilization | 58% port, 52% top | 58.5% port; **16.4% top (not met, open)** | 58.6% port; **16.4% top (not met, open)** | own utilization script |
| Static IR drop | 1.5% per level | port 0.29% (2.03 mV), top 0.88% (6.14 mV) | port 0.23% (1.64 mV), top 1.22% (8.51 mV, VDD) | sign-off ir |
| Bench, twelve runs | at most 40 s | 25.4 s port, 24.7 s top on a quiet machine (release 1.2's bench) | 26.4 s port, 27.1 s top on a quiet machine (the release run's built benches run again) | `runs/ci_time.rst` |
| Scan shift | every chain | 72 chains, 58,834 flip-flops, 0 mismatches | 72 chains, 58,850 flip-flops, 0 mismatches | own scan script |

## Closed and open

Closed in release 1.4's release run: the five faults of release 1.3's RTL, each with a test that fails on release
1.3's RTL and passes on release 1.4's, and the rules stated in the interface specification; every sign-off check of
both levels but the workload power goals (and, at the top, levels, which follows the port's OPEN); flat timing across
both levels (setup +45.5 ps at SS, hold +10.1 ps at FF), with every idle scan input now bounded in both levels'
layouts; the spare plan on both levels; the block-wide core_clk skew (62.5 ps); the top's hold buffers (296) and the
port's (0 on receive inputs, 456 in all); clock insertion, trunk, gate enables, SLVT share, standby power (2.4%), the
scan shift through all 72 chains and the port's starting utilization by the own scripts; the latency count (11 core
cycles), four-state check, equivalence of the port's netlist, views check, spare check, scan exception proof and every
rejection case (`own-checks-1.4`); CI in a fresh clone of commit 84220cd (20 passed, 0 failed). The document probes (`make doc-probes`, `runs/doc_probes.rst`) gave the
documented figures on release 1.4's sources.

Open:

- **The workload power goals of both levels are not met:** the port draws 19.751 mW against below 19.34 mW and the
  top 227.39 mW against below 226.3 mW (`signoff/pending`, `gbx_port_1_4:goals:power_mw` and
  `klaipeda_gbx_1_4:goals:power_mw`). The caps are release 1.1's figures over the whole workload run, which brings
  the ports up and then carries 2.5 us of traffic. Release 1.4's deskew starts on the first marker pair, so its
  bring-up ends 144 ns sooner and the same run holds more traffic in less time. On equal traffic (`make
  power-compare`: the same stimulus and 9,012 against 9,008 line words in windows of 2,544 ns) the port draws
  22.049 mW on release 1.3 and 22.212 mW on release 1.4 (+0.74%, +0.33% on release 1.4's first layout), the lock
  units' registers about 0.01 mW of it, and the top's own cells and macros 150.910 and 150.876 mW (`make
  power-compare-top`); both releases lie over the caps on that window, which the caps were not taken over, and no
  new cap is set. No layout of release 1.4's RTL that was tried takes the 2.1% off the whole run:
  wire spacing, placement density and the tree's slew aim moved the port's power by under 0.1 mW, and clock gates
  inferred in synthesis raised it to 20.199 mW, because the registers that they can gate load in most cycles. The
  power that can be taken off is in 659 registers with enables whose clock runs in every cycle while their value
  changes in under 0.5% of cycles (0.787 mW); only clock gates in the RTL reach them. A trial of that change of RTL,
  not released and not verified beyond its power run, gave 19.117 mW on the port (`runs/release_1_4.rst`, Workload
  power).
- **The top's starting utilization is not met:** 16.4% of its 7,913 um2 of rows against 52%, as in every release
  (`runs/floorplan_attempts.rst`), listed in `signoff/pending`.
- **The port's own core_clk skew is 38.2 ps against the 30 ps aimed at** (limit 80 ps), with release 1.3's tree
  (`runs/release_1_3.rst`).

Known weaknesses:

- The top's hold buffers moved rather than went: the deskews' `in_data` registers capture the ports' words through
  a short path and launch the macros' write data through another, so no clock placement spares both of hold delay.
  Release 1.3's 654 buffers and release 1.4's 296 stand within the 660 aimed at because the top's trees ended near
  the ports' centre; release 1.3's layouts tried ranged from 451 to 993 (`runs/release_1_3.rst`). A register stage of its own
  for the write data would take them off, which is a change of RTL.
- The top's clock balance on the global routes has a step of about 16 ps and lands the top's trees 18 to 32 ps away
  from where extraction puts them, so the block-wide skew and the top's hold buffers move by tens of ps and hundreds
  of buffers between layouts of the same netlist.
- `make port-compare-1.3` fails and stays a listed miss (`signoff/pending`, `port_compare`): the port's
  `dsk_wr_data_<l>` differs from release 1.1's only while `dsk_wr_valid_<l>` is low after an hrx reset alone (176
  core cycles of seed 1), which the interface specification leaves undefined (First word after a reset). The top
  comparison, `make top-compare-1.3`, finds no top output that differs.
- The mutant, bench and coverage runs of CI build the testbench three times a level (`runs/ci_time.rst`).
- The bench's twelve runs take 26.4 s (port) and 27.1 s (top) on a quiet machine at release 1.4 (25.4 s and 24.7 s
  at release 1.3), but took 45 to 53 s inside sign-off runs on a shared machine.
- Release 1.4's tests of the five faults have known limits (`runs/release_1_4.rst`, Tests): the idle-marker case
  after an hrx reset runs at a marker period of 256, the period-write case checks the second candidate set only, and
  the lane-order case judges the order six periods after the release.
- The lrx clock's insertion at the top is 323.3 ps of its 350 ps limit.
- The specification leaves open how many words a full htx FIFO drops in words (only the edge rule in core_clk edges
  is given), which candidate set a search starts on after a reset, and the delay from a sighting to the
  `LOCK_STATUS` fields; the bench checks the rules that it can turn into words (`runs/mutant_survivors.rst`).
- Survivors of the mutant draws stay as listed, each with its reason (`runs/mutant_survivors.rst`): on release
  1.0's draw port 8, 30, 92 and 99 and top 1, 12, 21, 97 and 103; on release 1.2's draw, which release 1.3 shares,
  port 8, 92 and 99 and top 1, 9, 13, 22, 97 and 103; on release 1.4's draw port 8, 93 and 101 and top 1, 9, 13, 22, 90, 98 and 104.
- The port's RTL comparison passes with the two aligners and the line lock listed under `[[retimed]]`, because
  synthesis uses the values that those registers reach from reset; equivalence from reset proves them.
- The latency count runs outside the sign-off bench, in the project's own script, because the bench may not reach
  into the design.
- Capture-mode patterns made for release 1.1 do not hold for releases 1.2 to 1.4, whose receive entries load half
  a period sooner. A spare register that a later fix uses is in no scan chain unless the fix also stitches it in.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It is centred on release 1.4, whose RTL, bench and model are
release 1.2's with the patches of `release_1_4/`: for each level one sign-off run of the mutant check and one of the
lock, design, bench and coverage checks, on release 1.4's configurations, and a flow lane with the model tests, lock,
four-state check, latency count in core cycles, synthesis, equivalence of the port's netlist with its RTL, release
1.4's port placement with its placement,
floorplan and placed-equivalence checks, the early sign-off of both levels and the rejection cases of the floorplan,
keep-out and spare checks. The lanes run side by side, the bench and flow lanes at a lower priority than the
mutant runs, and `tests/ci.sh flow` runs the flow lane alone. It ends with a line `N passed, N failed`. The checks
of releases 1.0 and 1.1 that no longer fit in the time run with `make ci-older`.

In a fresh clone of commit 84220cd with an empty HOME, with no other run on the machine, `.ci/run` ended with 20
passed, 0 failed in 1,115 s (`runs/ci_time.rst`).


| Command | What it does |
|---|---|
| `make route`, `make views` | release 1.4's layout of both levels to GDS, and its hand-off views (see `doc/integration.rst`) |
| `make place-1.4`, `cts-1.4`, `groute-1.4`, `route-1.4`, `final-1.4` | release 1.4's layout stages of both levels, each with its timing report; `-gbx_port-1.4` or `-klaipeda_gbx-1.4` for one level |
| `make signoff` | release 1.4: both levels built from a clean checkout, the views, the whole sign-off run of each level, and beside them the own checks and the release's further checks (`own-checks-1.4`: latency, four-state, equivalence, views check, spare check, scan exception proof and every rejection case) |
| `make sources-1.4`, `make synth-1.4`, `make equiv-1.4`, `make model-1.4`, `make latency-1.4`, `make xcheck-1.4` | release 1.4's patched sources, synthesis, equivalence of the port's netlist, model tests, latency count and four-state check |
| `make check-spares-1.4`, `make check-scan-exception-1.4`, `make pictures-1.4` | the spare plan and the scan exception proof on release 1.4's layout, and its pictures in `runs/` |
| `make power-compare` | the port's power on the workload's window of sustained traffic, on release 1.3's and release 1.4's layouts, side by side (about 25 minutes; outside the sign-off and CI) |
| `make power-compare-top` | the same for the top, after `make power-compare`; the top's figures hold its own cells and the macros, since these runs count the ports at their Liberty views, which state no power (32 minutes with the port runs that it starts first; outside the sign-off and CI) |
| `make doc-probes` | the probe runs behind the figures of the interface specification and the integration notes (`runs/doc_probes.rst`) |
| `make signoff-1.3` | release 1.3's sign-off, as it was released, with its own and further checks (`own-checks-1.3`: latency, four-state, views check, spare check, scan exception proof, the comparisons with release 1.1, the rehearsal and every rejection case) |
| `make place-1.3`, `cts-1.3`, `groute-1.3`, `route-1.3`, `final-1.3` | release 1.3's layout stages of both levels, each with its timing report; `-gbx_port-1.3` or `-klaipeda_gbx-1.3` for one level |
| `make check-spares-1.3`, `make check-spares-reject` | the spare plan on release 1.3's final DEFs, and the check failing on its bad cases |
| `make rehearsal-1.3`, `make rehearsal-1.3-reject` | a metal-only change on a copy of release 1.3's routed port, with the sign-off command's frozen, equivalence and structure checks; outside release 1.4's build and CI, last run in release 1.3's release run at commit 371b217 |
| `make top-compare-1.2`, `make top-compare-reject-1.2` | release 1.2's whole top beside release 1.1's on one seeded stimulus (`-1.3` runs it for release 1.3, which has the same RTL) |
| `make check-scan-exception-1.3` | the shift mode's false path proof on release 1.3's final netlists |
| `make pictures-1.3` | the routed pictures and the spare pictures of release 1.3 in `runs/` |
| `make signoff-1.2` | release 1.2's sign-off, as it was released |
| `make synth-1.2`, `make equiv-1.2` | synthesizes release 1.2's levels (release 1.3's netlists) into `build/<level>_1_2/synth.v`, and proves the port's netlist equal to its RTL |
| `make sources-1.2` | release 1.1's sources with the patches of `release_1_2/` applied, in `build/release_1_2/src` |
| `make place-1.2`, `cts-1.2`, `groute-1.2`, `route-1.2`, `final-1.2`, `views-1.2` | release 1.2's layout stages and views |
| `make signoff-1.1`, `make views-1.1`, `make route-1.1` | release 1.1's sign-off, views and layout (release 1.0 rebuilt, then the ECO of `eco/` and `flow/eco.mk`); outside release 1.4's build and CI, last run in a fresh clone of commit 371b217 |
| `make signoff-1.0`, `make views-1.0` | release 1.0's own sign-off of both levels and its own checks, and its views |
| `make model-1.2`, `make xcheck-1.2`, `make latency-1.2` | release 1.2's model tests, four-state check and latency count |
| `make check-place-1.2`, `make check-floorplan-1.2`, `make equiv-place-1.2` | the checks of release 1.2's placed port |
| `make check-views-1.2` | release 1.2's top timing views against flat timing at SS and FF |
| `make fifo-compare-1.2`, `make port-compare-1.2` | release 1.2's receive FIFOs and whole port beside release 1.1's on one seeded stimulus (`runs/release_1_2.rst`, Comparison with release 1.1); `-reject-1.2` shows each failing on broken copies |
| `make check-scan-exception-1.2` | the proof of the shift mode's false path to the scan flip-flops' data inputs, on release 1.2's final netlists; `make check-scan-exception-reject` shows it failing |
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
OpenROAD flow scripts with the ASAP7 platform (`FLOW_HOME`), and ImageMagick's `convert` for `make pictures-1.2` and `make pictures-1.3`.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the plan: levels, units, clocks, floorplan, and the derived sizes and margins |
| `doc/interface.rst` | ports, framing, registers and configuration packets, as seen from outside |
| `doc/integration.rst` | notes for chip integration, and the hand-off views |
| `doc/design_review.rst` | the review findings, their fixes and the tests that cover them |
| `runs/runs.rst` | the table of runs, with a record of each run that decided something |
| `signoff/pending` | every item not yet met, with its figure |
