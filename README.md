# Klaipeda-GBX

Klaipeda-GBX is the datapath of an 800G active electrical cable retimer: a lane-rate gearbox that carries eight
106.25 Gb/s host lanes (120-bit SerDes words) onto four 212.5 Gb/s line lanes (240-bit words) and back, in ASAP7
with a 1.0 GHz core clock. It is built in two levels: the port partition `gbx_port`, hardened once and placed four
times, and the top `klaipeda_gbx`, which holds the deskew buffer in sixteen 128x64 two-port macros, the deskew
pointers, the configuration decoder, the six regional clock gates and the core clock trunk.

**Status: signed off.** Both levels are routed to GDS with their views, and the sign-off command ends in
SIGNOFF PASS on each: `gbx_port` on commit c99c62d and `klaipeda_gbx` on commit d1b4451, both on the same layout.
The project's own scripts all pass. The figures below come from those runs and the own scripts on the same
databases, recorded in `runs/signoff_whole.rst` and `runs/signoff.csv`. Items that the specification asks for and
the sign-off command does not judge stay open in `signoff/pending` (see below).

The RTL is frozen at the RTL of commit 8bab079, which has not changed since. From here on an RTL change needs a
reason from a report, a review finding or a failing test. The outlines are fixed with it:

| Level | Outline (um) | Area (um2) |
|---|---|---|
| `gbx_port` | 112.428 x 115.560 | 12,992.2 |
| `klaipeda_gbx` (die) | 148.608 x 471.690 | 70,096.9 |

![layout](doc/layout.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Line-side throughput, 4 ports | at least 849 Gb/s | 850.19 Gb/s | bench test=workload |
| Setup, every mode and corner | slack not negative | port +83.1 ps, top +74.6 ps (sign-off, worst of func and shift) | whole runs |
| Hold, every mode and corner | slack not negative | port +5.6 ps, top +11.9 ps at FF (sign-off); flat across both levels +6.3 ps | whole runs, own flat timing |
| Clock uncertainty and derates | 30 ps setup (300 scan), 10 ps hold, 5% OCV | in the SDC; sdc check passes at both levels | sign-off sdc |
| core_clk insertion | at most 595 ps | 423.9 ps, block-wide | own clock script |
| core_clk skew | 100 ps block-wide, 80 ps per level | 55.9 ps block-wide; 29.2 ps in each port, 51.7 ps in the top (macros included) | own clock script |
| Trunk arrivals at the port clock pins | within 25 ps | 4.4 ps at SS | own trunk script |
| SerDes clock insertion and skew | at most 350 ps and 80 ps | 249.4 ps and 10.9 ps worst | own clock script |
| Regional gate enables, setup and hold at SS and FF | not negative | met; worst hold slack 180.0 ps at FF | own gate script |
| Standby power | at most 15% of sustained | 2.0% (2.463 of 121.41 mW of standard cells, TT) | own standby script |
| SLVT share | at most 32% | 0% at both levels | own script |
| Starting utilization | 58% port, 52% top | 58.0% port; **16.4% top** (open) | floorplan |
| Channels between ports | at most 10 um | 2.16 um | floorplan check |
| Routing layers | M1-M6 port, M1-M7 top | as set | floorplan check |
| Static IR drop | 1.5% per level | port 0.26%, top 0.87% | sign-off ir |
| Port buffers | a buffer at every switching port | every top port buffered | sign-off electrical |
| Latency, host FIFO read to line FIFO write | at most 14 core cycles | within the bench's derived bound on the lagging lane | bench |
| Marker lock at 5 candidates | at most 3 periods (plan), 6 (requirement) | within 3 periods in every run | bench |
| Port cells (planned) | about 27,000 | **33,685** (open) | synthesis |
| Top cells of its own (planned) | about 15,000 | 7,339 | synthesis |
| Coverage, lines and branches | at least 90% | port 98.9% and 97.2%, top 98.4% and 96.3% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | port 27 of 30 and 15 of 20, top 26 of 30 and 17 of 20 | sign-off mutants |

Closed: every sign-off check of both levels; the own scripts for clock
insertion and skew, trunk arrivals, SerDes clocks, gate enables, flat timing at SS, TT and FF, utilization, SLVT
share, standby power and the scan shift through all 72 chains; equivalence of the synthesized and the placed port
with the RTL; the mutant bars and coverage.

Open, each in `signoff/pending`:

- the top starts at 16.4% of its rows against 52%, because the bands need two macro stacks with their halos
  and the line buffer strip, which the top's own cells do not fill;
- the port synthesizes to 33,685 cells against about 27,000, most of it the flip-flop FIFO storage;
- the locked planned sizes (54,000 cells for the port, 30,000 for the top) are twice the specification's 27,000 and
  15,000, and the size check runs against the locked figures;
- the port's core-domain scan chains hold 1,047 flip-flops against the aim of about 1,000.

The picture is the routed top, drawn by `flow/picture.tcl` from the final DEF (`make final-klaipeda_gbx`).

## Building and testing

The test command is `make ci` (run by `.ci/run`): the reference model's tests, the lock, design, bench, mutant and
coverage checks of the sign-off command on both levels, the four-state check, synthesis, equivalence of the port's
netlist with its RTL, the port's placement with its placement and floorplan checks, equivalence of the placed port
with its RTL in function mode, and the early sign-off of both levels. The testbench checks of each level run beside
the flow in lanes of their own, and `tests/ci.sh flow` runs the flow lane alone. It ends with a line
`N passed, N failed`. On commit 0e5a31b, in a fresh clone with an empty build folder and an empty HOME, it
ended with 14 passed, 0 failed in 2,011 s, with the testbench lanes at three cores each beside a sign-off run.

| Command | What it does |
|---|---|
| `make synth` | synthesizes both levels into `build/<level>/synth.v` |
| `make equiv` | proves the port's netlist equal to its RTL |
| `make equiv-place` | proves the placed port's netlist equal to its RTL, with the test inputs held low |
| `make place` | floorplan, scan swap and stitching, placement of both levels |
| `make signoff` | both levels to GDS and the full sign-off run of each (outside CI) |
| `make model` | the reference model's tests |
| `make xcheck` | four-state simulation: no control output unknown after reset |

`build/` holds every generated file and may be a link to a cache folder. A stage is redone when the content of
its inputs changes. The installed tools are named in `tools/`, whose README gives their versions and the step that
each runs. The project also needs the sign-off command `signoff`, whose verdict alone signs a level off, and the
OpenROAD flow scripts with the ASAP7 platform (`FLOW_HOME`).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the plan: levels, units, clocks, floorplan, and the derived sizes and margins |
| `doc/interface.rst` | ports, framing, registers and configuration packets, as seen from outside |
| `doc/integration.rst` | notes for chip integration |
| `doc/design_review.rst` | the review findings, their fixes and the tests that cover them |
| `runs/runs.rst` | the table of runs, with a record of each run that decided something |
| `signoff/pending` | every sign-off item not yet met, with its figure |
