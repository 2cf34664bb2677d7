# Godetia-CGP

Godetia-CGP is the contact-wire stagger and height processor of a
roof-mounted overhead-line inspection SoC. Four line cameras look up at the
wires. Each camera line is reduced to a list of subpixel edges, each edge
becomes a ray through its camera's ray table, cameras 0 and 2 triangulate
candidate wire points, and a point is kept only when cameras 1 and 3 confirm
it. A tracker follows up to 64 wires through crossings and overlaps and sends
one 64-bit record per wire per line to the processor's DMA, one line from all
four cameras every 2,048 core cycles.

The block is one flat level, `godetia_cgp`, in sky130hd: 51,261 cells
after synthesis with 12 edges per camera line (the planned size is 51,000),
nine sky130 SRAM macros, 705 spare cells, and a gated `clk_core` trunk at
83.33 MHz beside a 62.5 MHz camera clock whose FIFO write sides stop while
their cameras do.

<img src="doc/layout.png" width="720" alt="Routed layout of release 2.2: two rows of SRAMs with the logic band between them">

## Status

Release 2.2 is layout revision 5, a new layout of changed sources. Each
camera channel now holds an accepted list until the matcher is idle, so a
camera that pauses part-way through a line and completes it late no longer
costs the next line at `EDGES_PER_LINE` 22 to 24; no line is lost at the
line rate for any `EDGES_PER_LINE` from 12 to 24, with or without pauses
(specification, Link and Schedule). `ID` reads 0x43475035. Global placement
is now timing-driven only: with both the timing and the routability mode,
revision 5's first layout (run 040) spread its cells over the whole band and
took `clk_cam` over its insertion target.

Run 041, one `make signoff` from commit `1676d95` in a fresh clone with an
empty build folder, built the layout, ran the whole sign-off in both modes
at all three corners, the own checks and the unit mutants. `make handoff`
and `make pictures` then ran on that layout. The figures below come from
that run; the later commits change documents and records only.

- Sign-off: `SIGNOFF PASS godetia_cgp: 29 passed`.
- Own checks: all pass but the clock table, which misses the `clk_core` insertion delay.
- Unit mutants: 39 of 39 (counter clear), 118 of 118 (threshold and `ID`) and 20 of 20 (matcher wait, read acknowledge and list wait) killed.

The block is **not signed off** at every target: the `clk_core` insertion
delay is missed, and it stands open in `signoff/pending`.

| target | limit | measured, release 2.2 | release 2.1 | source (run 041) | status |
|---|---|---|---|---|---|
| setup, functional, ss / tt / ff | >= 0 | +0.84 / +4.23 / +4.65 ns | +0.74 / +3.72 / +4.56 ns | sign-off | met |
| hold, functional, ss / tt / ff | >= 0 | +0.46 / +0.22 / +0.11 ns | +0.43 / +0.20 / +0.10 ns | sign-off | met |
| setup and hold, shift | >= 0 | setup +4.74 ns at ss, hold +0.11 ns at ff | +5.96, +0.10 ns | sign-off | met |
| shift port skew | <= 1.2 ns | 0.210 ns | 0.164 ns | sign-off | met |
| clock-pin slew at tt | <= 150 ps | 132.8 ps | 131.1 ps | sign-off | met |
| clk_core insertion, every sink | <= 3.6 ns | 4.318 ns | 4.256 ns | own clock table | **missed** |
| clk_core skew with OCV | <= 0.6 ns | 0.537 ns | 0.537 ns | own clock table | met |
| clk_cam insertion | <= 3.0 ns | 2.975 ns | 2.942 ns | own clock table | met |
| clk_cam skew with OCV | <= 0.5 ns | 0.438 ns | 0.445 ns | own clock table | met |
| regional gate enables, propagated clocks | met | setup >= 7.79 ns at ss, hold >= 0.82 ns at ff | >= 7.90, >= 0.86 ns | own clock table | met |
| idle standard-cell power, cameras stopped | <= 15% of full | 12.7% (3.53 of 27.80 mW at ss) | 11.8% | own power ratio | met |
| static IR drop, worst rail | <= 2% | 0.65% (10.4 mV) | 0.65% | sign-off | met |
| line cycles, workload | <= 2,048 (budget 2,040) | 1379 | 1379 | testbench | met |
| line cycles at 24 edges, rate case | <= 2,048 (budget 2,040) | 1545, every record sent, `OVERRUNS` 0 | the same | `make rate` | met |
| no line lost at 24 edges with paused camera lines, pause case | every record, `OVERRUNS` 0 | 712 records, `OVERRUNS` and `LINES_DROPPED` 0, longest wait 196 cycles | four lines lost | `make pause` | met |
| size | 51,000 cells planned, 76,500 allowed | 51,045 logic cells | 51,205 | sign-off size | met |
| die area | <= 6,608,821 um2 | 6,608,821 um2 | the same | sign-off goals | met |
| utilization | 45% at the floorplan, at most 10 points more after it | 47.6% at the floorplan, 49.1% routed | 47.6%, 49.2% | own utilization | met |
| DRC, LVS, routing, antennas | clean | 0 DRC markers, LVS clean | clean | sign-off | met |
| mutants, all / control | 85% / 70% | passed, the same six survivors as release 2.0 | the same | sign-off | met |
| unit mutants | every mutant killed | 39 of 39, 118 of 118, 20 of 20 killed; 6 of 6 ray-table data and discard mutants (run 042) | 39 of 39, 117 of 117, 11 of 11 | `make unit-mutants` | met |
| four-state, scan shift, scan unload after reset, write-side gates | pass | no unknown control output; every chain shifts; every chain unloads its reset values, `EDGE_THRESHOLD` 0x030; every gate closes and wakes | the same | own checks | met |
| spare access | every spare pin | 1833 of 1833 pins reached with every other net held, no spare under met1 | the same | own spare check | met |

Figures that touch the SRAMs rest on their typical-only timing views and are
estimates. The block is one flat level, so flat timing across a hierarchy does
not apply. The run records in `runs/` give each figure's run, and
`runs/README.rst` the table of runs.

What is closed: the RTL with the channels' wait for an idle matcher,
its testbench, unit benches and reference model, the constraints of both
modes, synthesis, floorplan, power grid, scan, our own clock network with
both skews and the `clk_cam` insertion delay, the idle power ratio, the
spare cells and their access, routing, the GDS, the whole sign-off and the
hand-off views.
What is open:

- `clk_core` insertion delay, 4.318 ns against 3.6 (4.256 ns in release
  2.1). The latest sinks of the regions take 0.38 ns to select, 1.89 ns of
  trunk to the far taps (0.88 ns to the centre's), 0.38 to 0.39 ns of
  regional gate, 0.74 to 1.39 ns of distribution, 0.21 to 0.86 ns of leaf
  and up to 1.16 ns of padding. The trunk, at 0.37 to 0.39 ns/mm for the
  4.9 mm to the far taps, and the distribution below the gates set it: with
  single clkinv_16 stages and four stages below each gate, this kit and
  outline give about 4.2 to 4.3 ns (`doc/clock_plan.rst`).
  The core against the west edge is kept, and one stage per arm at the
  split and paired trunk stages were tried once each and dropped (run 035).

Weaknesses found and not fixed in this release:

- The placer put the `scan_clk` port's buffer 440 um north and 130 um east
  of the pin and of the core root select that it drives (run 039 had it
  beside them), so in shift mode `scan_clk` reaches its registers 1.08 ns
  later than in release 2.1 (5.33 ns on the mean at ss; integration notes,
  Clocks and timing). The shift port skew (0.21 ns) and shift timing (+4.74
  ns at ss) are met, and the hand-off SDC carries the measured arrival. The
  tree step does not move that buffer to the pin.
- Global placement went timing-driven only on the evidence of one layout
  of each kind (runs 040 and 041) and of trial placements of revisions 4
  and 5; the change has not been tried on other netlists.
- The spare cells cost about 0.25 ns of setup at ss in release 2.0, which
  was not traced to its paths.
- The rate, pause and regport runs use a second top module beside the
  locked bench, which only the simulator of the own checks accepts, so the
  sign-off's bench check does not include them. The raywrite and drops runs
  play the locked bench alone, but also only in that simulator, because the
  sign-off's bench check holds twelve runs and has all twelve. The pause run
  is at 24 edges per line only; the pause case was also played at 21 to 23
  by hand with the same result (run 040's record), but no committed run
  does that.
- `signoff --release` was not run, since it fails on any open item.

## Releases

| release | commit | run | content | sign-off | `clk_core` / `clk_cam` insertion (ns) |
|---|---|---|---|---|---|
| 1.0 | `3d0cac4` | 017 | first release | pass | 5.115 / 2.926 |
| 1.1 | `9a59e88` | 019 | clock distribution of run 018 | pass | 4.584 / 2.925 |
| 1.2 | `b37d03c` | 023 | write-side and event-register gates, scan clock trunk | pass | 4.537 / 3.286 |
| 1.3 | `2d1077c` | 026 | line limit, whole gates near their taps | pass | 4.693 / 3.279 |
| 1.4 | `3b99782` | 028 | camera arms of two stages, trunk spacing | pass | 4.419 / 2.981 |
| 1.5 | `69b9bc3` | 031 | counter clear as a functional ECO on 1.4 | pass, ECO open on rerouted nets | 4.422 / 2.981 |
| 1.6 | `68c660e` | 034 | spare cells and a metal-only ECO on 1.5 | pass, ECO 1 open on rerouted nets | 4.422 / 2.981 |
| 2.0 | `11f8df1` | 036 | full-layer revision 3 | pass | 4.364 / 2.938 |
| 2.1 | `475b2df` | 039 | layout revision 4: matcher wait, read acknowledge | pass | 4.256 / 2.942 |
| 2.2 | `1676d95` | 041 | layout revision 5: list wait; placement timing-driven only | pass | 4.318 / 2.975 |

The insertion delays are the own clock table's. Release 1.6's four layouts
(release 1.4, ECO 1, the spare stage and ECO 2) rebuild from commit
`68c660e` with run 034's DEF checksums, and run 034 records their
sign-off. The locked testbench and cases have since moved with release 2.0,
so a sign-off at that commit in this workspace fails its lock check.
`eco/README.rst` keeps the patches and notes of both ECOs, and
`eco/release-1.6` the ECO and spare-stage scripts, which run at `68c660e`
and are read by no later make include or CI step. Release 2.0's layout
rebuilds from `11f8df1` (run 036's DEF checksum de709367fa2b223d),
release 2.1's from `475b2df` (351929178b8c2927) and release 2.2's from
`1676d95` (32d600f768b67229). Release 2.2 needs no ECO or metal-only
change, so no new script or patch joins `eco/`.

## Spare cells

The spare set is generic and planned by density (`doc/plan.rst`, Spare
cells): 47 clusters, each of four inverters, two NAND2, two NOR2, an
AND-OR, an OR-AND, a MUX2 and an XOR2 at drive 2, a tie cell and two
diodes, about 1% of the logic cells, spread over the four channels, the
matcher, the tracker and the always-on centre in proportion to their logic.
The base flow places them before detailed placement and fixes them. From
global routing to the end of the routed ECO, met1 is blocked over each
spare between its rails, met3 and met4 are blocked round it, and the tie
nets are held out; the tie nets are then routed last with every other net
held. On the release layout the own check routes every one of the
1,833 spare pins with every other net held, no spare lies under a
met1 signal wire, and the nearest trunk wire is 6.1 um from a
spare. The farthest register from a spare of any one type is 445 to 489 um
away (run 041).

## Use

The project needs the sign-off command `signoff` and the tools listed in
`tools/README.rst` (synthesis, the router, the simulator and equivalence),
all installed on the machine, and the sky130A kit in `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the CI checks, which `.ci/run` calls: lock, design, testbench, coverage and mutants; synthesis; the flow through placement with its constraint, placement and supply check; equivalence of the placed netlist with the RTL; the early sign-off on the placed DEF; the floorplan and scan check; the unit benches and the rate, pause, regport, raywrite and drops runs |
| `make synth` | synthesis |
| `make floorplan place cts route eco finish` | the layout flow, stage by stage (`make global-route` stops a trial there) |
| `make signoff` | the layout, the whole sign-off with `--record` into `runs/signoff.csv` and the own checks, with the unit mutants beside them |
| `make own` | the own checks alone on the layout: clock table, idle ratio, four-state, scan shift, scan unload after reset, write-side gates, utilization and spare access |
| `make unit`, `make unit-mutants` | the unit benches of the register changes, the rate and pause runs (the locked bench at 24 edges per line, the pause run with cameras that pause part-way through lines), the regport run (`reg_rdata` ahead of `reg_ack`), the raywrite run (ray-table writes while the cameras send) and the drops run (cameras that stop part-way after dropped lines), and the mutants of the lines they cover |
| `make handoff` | GDS, abstract, Liberty per corner, netlist, SPEF and standalone SDC in `build/handoff` |

CI (`.ci/run`, empty HOME) passed on a fresh clone of `37e666b` in 8.3 minutes. It leaves the layout after placement to
`make signoff`: routing, the whole sign-off, the own checks and the
unit mutants.

`build/` is a scratch folder, and every result rebuilds from the committed
files. The test cases are committed with their generator,
`python3 model/gen_cases.py` (the rate and pause cases with
`--edges-per-line 24 --case rate --case pause --out tests/cases24`).

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and what happens where requests meet.
- `doc/integration.rst` and `doc/clock_plan.rst`: notes for the SoC's top level.
- `doc/design_review.rst`: the review findings, their fixes and their tests.
- `eco/README.rst`: the counter clear of release 1.5 and the metal-only
  change of release 1.6, folded into the sources in release 2.0, and
  `eco/release-1.6`, their scripts.
- `tb/README.rst`, `tests/cases/README.rst`, `tests/cases24/README.rst`, `flow/README.rst`,
  `signoff/own/README.rst`: the testbench, the cases, the layout flow and the
  project's own checks.
