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

Release 1.2's figures come from `make signoff` in a fresh clone of commit 5971db9 (`runs/release_1_2.rst`): the whole sign-off run
of each level and the project's own scripts on the same databases, unless the Run column names another. Release
1.1's figures are in `runs/release_1_1.rst` and release 1.0's in `runs/release_1_0.rst`.

| Target | Limit | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|---|
| Port hold buffers on receive inputs | at most 100 | 1,760 | 0 | `flow/hold_classes.tcl` on the final database |
| Port hold buffers in all | at most 600 | 2,231 | 453 | `flow/hold_classes.tcl` |
| Hold buffers for capture mode | 0 | about 50 | 0 (left out of repair) | layout constraints |
| Port cell area | below 7,924.2 um2 | 7,924.2 um2 | 7,748.8 um2 | sign-off goals |
| Port workload power, TT | below 19.34 mW | 19.34 mW | 19.172 mW | sign-off goals |
| Top workload power, four ports and macros | below 226.3 mW | 226.3 mW | 225.33 mW | sign-off goals |
| Line-side throughput, 4 ports | at least 849 Gb/s | 850.19 Gb/s | 850.19 Gb/s | sign-off bench, workload test |
| Latency, host FIFO read to line FIFO write | at most 14 core cycles | 11 | 11 core cycles | `make latency-1.2` |
| Setup, every mode and corner | not negative | port +90.7 ps, top +83.9 ps | port +18.3 ps (with the duty-cycle term), top +46.3 ps | sign-off slack |
| Hold, every mode and corner | not negative | port +6.9 ps, top +7.1 ps | port +8.7 ps, top +8.0 ps | sign-off slack |
| Flat timing across both levels | not negative | setup +84.7 ps, hold +8.9 ps | setup +48.9 ps at SS, hold +10.2 ps at FF | own flat timing |
| core_clk insertion | at most 595 ps | 452.1 ps | 465.6 ps | own clock script |
| core_clk skew | 100 ps block-wide, 80 ps per level | 77.9 ps block-wide | 97.3 ps block-wide; 39.0 ps in each port, 56.1 ps in the top | own clock script |
| Trunk arrivals at the port clock pins | within 25 ps | 4.1 ps | 4.2 ps at SS | own trunk script |
| SerDes clock insertion and skew | at most 350 ps and 80 ps | 249.5 ps and 8.6 ps | 319.9 ps and 8.5 ps worst | own clock script |
| Regional gate enables, setup and hold at SS and FF | not negative | hold 192.8 ps | hold 186.0 ps at FF | own gate script |
| Standby power | at most 15% of sustained | 2.1% | 2.2% (2.376 of 108.322 mW) | own standby script |
| SLVT share | at most 32% | 0% | 0% at both levels | own script |
| Starting utilization | 58% port, 52% top | 58.1% port; **16.4% top** | 58.5% port; **16.4% top (not met, open)** | own utilization script, commit e0a2e17 |
| Static IR drop | 1.5% per level | port 0.24%, top 0.94% | port 0.34% (2.38 mV), top 0.88% (6.13 mV) | sign-off ir |
| Outlines, frozen | port 12,992.2 um2, die 70,097.0 um2 | as frozen | release 1.0's outlines | sign-off goals |
| Coverage, lines and branches | at least 90% | port 98.9% and 97.2% | port 98.9% and 97.2%, top 98.4% and 96.3% | sign-off coverage |
| Mutants of the level's own draw | 85% of 30, 70% of 20 in control | port 28/30 and 16/20 | port 29/30 and 18/20, top 26/30 and 18/20 | sign-off mutants |
| Bench, twelve runs | at most 40 s | 37 to 39 s | **45 s port, 53 s top (over, on a shared machine)** | sign-off bench note |
| Scan shift | every chain | 72 chains, 58,834 flip-flops | 72 chains, 58,834 flip-flops, 0 mismatches | own scan script |

## Closed and open

Closed in release 1.2's runs: `make signoff` from start to end in a fresh clone of commit 5971db9, with the whole sign-off run of both levels (SIGNOFF PASS, every goal met,
in func and shift at SS, TT and FF); equivalence of both netlists with release 1.2's RTL; the bench with the first-word
checks on both levels; the own scripts for clock insertion and skew, trunk arrivals, gate enables, flat timing,
SLVT share, standby power, the port's starting utilization and the scan shift through all 72 chains; the latency
count and the four-state check on release 1.2's RTL; the views check against flat timing and its rejection case;
the own checks' rejection cases; the hand-off views and the keep-out check of the top's LEF and DEF; two builds of
every release 1.2 layout file and view equal.

Open:

- **The top's starting utilization is not met:** 16.4% of its 7,913 um2 of rows against 52%, as in releases 1.0 and
  1.1 (`runs/floorplan_attempts.rst`), listed in `signoff/pending`.

Known weaknesses:

- CI takes 1,801 s on an idle machine, over the 20 minutes aimed at, set by the testbench lanes.
- `make port-compare-1.2` fails and stays a listed miss: the port's `dsk_wr_data_<l>` differs from release 1.1's
  only while `dsk_wr_valid_<l>` is low after an hrx reset alone (176 core cycles of seed 1), which the interface
  specification leaves undefined (First word after a reset); that no top output differs was read in the RTL, not
  simulated. Release 1.1's `make signoff-1.1` was not run again at commit 5971db9: its run was stopped unfinished
  for want of session time.
- The bench's twelve runs took 45 s in the port's run and 53 s in the top's, over the 40 s that the sign-off command asks for, on a shared
  machine; release 1.1's bench had taken 37 to 39 s. The first-word checks add about 3 us of simulated time to
  `reset_serdes` and `reset_core`.
- The block-wide core_clk skew is 97.3 ps against its 100 ps limit, and the port's lrx entry enable keeps 18.3 ps
  of setup at SS once the receive clocks' duty-cycle term is taken.
- The specification leaves open how many words a full htx FIFO drops in words (only the edge rule in core_clk edges
  is given), which candidate set a search starts on after a reset, and the delay from a sighting to the
  `LOCK_STATUS` fields; the bench checks the rules that it can turn into words (`runs/mutant_survivors.rst`).
- Survivors of the mutant draws stay as listed, each with its reason (`runs/mutant_survivors.rst`): on release
  1.0's draw port 8, 30, 92 and 99 and top 1, 12, 21, 97 and 103; on release 1.2's draw port 8, 92 and 99 and top 1, 9, 13, 22, 97 and 103.
- The port's RTL comparison passes with the two aligners and the line lock listed under `[[retimed]]`, because
  synthesis uses the values that those registers reach from reset; equivalence from reset proves them.
- The latency count runs outside the sign-off bench, in the project's own script, because the bench may not reach
  into the design.
- Capture-mode patterns made for release 1.1 do not hold for release 1.2, whose receive entries load half a period
  sooner.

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

On commit 9f474a6 (release 1.2's first form), in a fresh clone with an empty build folder and an empty HOME,
`.ci/run` ended with 17 passed, 0 failed in 1,959 s, while a clean clone's sign-off run shared the machine; release
1.1's CI had taken 985 s on an idle machine. On commit 775029b, in a fresh clone with an empty HOME on an otherwise
idle machine, `.ci/run` ended with 17 passed, 0 failed in 1,801 s: the flow lane's steps took 680 s, and the top's
and the port's testbench lanes 1,799 s and 1,597 s. That is over the 20 minutes aimed at; the benches of release 1.2
take longer than release 1.1's (see Known weaknesses), and the mutant and coverage runs repeat them.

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
