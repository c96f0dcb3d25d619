# Klaipeda-GBX

Klaipeda-GBX is the datapath of an 800G active electrical cable retimer: a lane-rate gearbox that carries eight
106.25 Gb/s host lanes (120-bit SerDes words) onto four 212.5 Gb/s line lanes (240-bit words) and back, in ASAP7
with a 1.0 GHz core clock. It is built in two levels: the port partition `gbx_port`, hardened once and placed four
times, and the top `klaipeda_gbx`, which holds the deskew buffer in sixteen 128x64 two-port macros, the deskew
pointers, the configuration decoder, the six regional clock gates and the core clock trunk.

**Status: not signed off.** Both levels are routed to GDS. The port has had one whole sign-off run (on a database one RTL change older than
the current one) and the top has had a whole run and a run of the layout checks; neither ends in SIGNOFF PASS. Every
open item stands in `signoff/pending` with its figure, and the list below gives the main ones. The figures come from
the runs recorded in `runs/` on the RTL of commit 8bab079 and the layout scripts of commit ae451ab.

![layout](doc/layout.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Line-side throughput, 4 ports | at least 849 Gb/s | 850.19 Gb/s | bench test=workload |
| Port setup at SS, 1.0 GHz and 1.1294 ns | slack not negative | +106.7 ps (flow, extracted); sign-off slack 42 of 42 on the earlier database | runs/port_route.rst, route-3 and route-2 |
| Port hold at FF | slack not negative | +6.3 ps | route-3 |
| Top setup and hold, every mode and corner | slack not negative | **open**: -3.30 ns shift-mode reset path, -67 ps scan_out, -1.5 ps hold in shift | runs/top_route.rst |
| Clock uncertainty and derates | 30 ps setup (300 scan), 10 ps hold, 5% OCV | in the SDC, sdc check PASS at both levels | sign-off sdc |
| core_clk insertion | at most 595 ps | 433 ps worst, block-wide | flow report, top route-2 |
| core_clk skew | 100 ps block-wide, 80 ps per level | **open**: 153.6 ps block-wide and 114.1 ps in the top by the own script (93.8 and 52.8 ps by the layout flow's report); port 68 ps | own script on route-2 and route-3 |
| Trunk arrivals at the port clock pins | within 25 ps | 13.0 ps at SS (own script); 12.4 ps at SS, 9.7 ps at FF (flow report) | top route-2 |
| SerDes clock insertion and skew | at most 350 ps and 80 ps | 227 ps and 44 ps | port route-2 |
| Regional gate enables, setup and hold at SS and FF | not negative | met; worst hold slack 200.8 ps at FF | own script on top route-2 |
| Standby power | at most 15% of sustained | 2.1% (2.53 of 118.1 mW of standard cells, TT) | own script on top route-2 and port route-3 |
| SLVT share | at most 32% | 0% at both levels | own script |
| Starting utilization | 58% port, 52% top | 58.1% port; **21.7% top** | floorplan check |
| Channels between ports | at most 10 um | 2.16 um | floorplan |
| Routing layers | M1-M6 port, M1-M7 top | as set | floorplan check |
| Static IR drop | 1.5% per level | port 0.29%; **top 2.55%** | sign-off ir |
| Latency, host FIFO read to line FIFO write | at most 14 core cycles | within the bench's derived bound on the lagging lane | bench |
| Marker lock at 5 candidates | at most 3 periods (plan), 6 (requirement) | within 3 periods in every run | bench |
| Port cells (planned) | about 27,000 | **33,614** | synthesis |
| Top cells of its own (planned) | about 15,000 | 7,359 | synthesis |
| Coverage, lines and branches | at least 90% | top 98.4% and 96.3%; port 98.9% and 97.2% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | **top 25 of 30**, 16 of 20; port 26 of 30, **13 of 20** | sign-off mutants |

Closed: the bench and its twelve runs, coverage, the throughput goal, equivalence of the port's netlist, the port's
layout checks and timing, the trunk arrivals, insertion, SerDes clocks, gate enables, standby power and SLVT share,
the scan shift through all 72 chains of the routed top and ports, and the routing and LVS of the top's second
database.

Open, each in `signoff/pending`: the top's IR drop, its shift-mode and scan_out timing, its test_mode slew and
unbuffered host and line ports, a DRC run on the top's second database, a whole sign-off run of the current port,
gate-level runs on the current bench, two mutant bars, the top's starting utilization (the macro stacks set the
column), the port's cell count, the block-wide core_clk skew by the own script, and flat timing at FF. The locked planned sizes (54,000
and 30,000 cells) are twice the specification's 27,000 and 15,000, and the size check runs against the locked ones.
Scan chains in the port's core domain hold 1,047 flip-flops against the aim of about 1,000.

The picture is the routed top, drawn by `flow/picture.tcl` from the final DEF (`make final-klaipeda_gbx`).

## Building and testing

The test command is `make ci` (run by `.ci/run`): the reference model's tests, the lock, design, bench, mutant and
coverage checks of the sign-off command on both levels, the four-state check, synthesis, equivalence of the port's
netlist with its RTL, the port's placement with its placement and floorplan checks, equivalence of the placed port
with its RTL in function mode, and the early sign-off of both levels. The testbench checks of each level run beside
the flow in lanes of their own, and `tests/ci.sh flow` runs the flow lane alone. It ends with a line
`N passed, N failed`.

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
