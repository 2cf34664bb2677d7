# Godetia-CGP

Godetia-CGP is the contact-wire stagger and height processor of a
roof-mounted overhead-line inspection SoC. Four line cameras look up at the
wires. Each camera line is reduced to a list of subpixel edges, each edge
becomes a ray through its camera's ray table, cameras 0 and 2 triangulate
candidate wire points, and a point is kept only when cameras 1 and 3 confirm
it. A tracker follows up to 64 wires through crossings and overlaps and sends
one 64-bit record per wire per line to the processor's DMA, one line from all
four cameras every 2,048 core cycles.

The block is one flat level, `godetia_cgp`, in sky130hd: 51,138 cells after
synthesis with 12 edges per camera line (the planned size is 51,000), nine
sky130 SRAM macros, and a gated `clk_core` trunk at 83.33 MHz beside a
62.5 MHz camera clock whose FIFO write sides stop while their cameras do.

<img src="doc/layout.png" width="720" alt="Routed layout: two rows of SRAMs with the logic band between them">

## Status

Release 1.4 is the layout built by run 028 from commit `3b99782` in an empty
build folder with one `make signoff`; `make handoff` then wrote the hand-off
views from the same database. Against release 1.3 only the clock network
changed: the camera clock's arms take two long stages in place of four
short ones, the trunk nets of both clocks keep 0.6 um of met3 spacing, and
the global-route round takes the tree's region pads out and pads the
regions again without passing the latest unpadded one (run 027). The whole
sign-off ends `SIGNOFF PASS godetia_cgp: 29 passed` in both modes at all
three corners (recorded in `runs/signoff.csv`). The project's own checks
now meet the `clk_cam` insertion target and miss one target of the
specification, the insertion delay of `clk_core`. The block is therefore
**not signed off** at every target; that item stands open in
`signoff/pending` with its best figure.

| target | limit | measured | source | status |
|---|---|---|---|---|
| setup, functional, ss / tt / ff | >= 0 | +0.53 / +3.65 / +4.63 ns | sign-off, run 028 | met |
| hold, functional, ss / tt / ff | >= 0 | +0.42 / +0.21 / +0.11 ns | sign-off, run 028 | met |
| setup and hold, shift | >= 0 | setup +6.94 ns at ss, hold +0.11 ns at ff | sign-off, run 028 | met |
| clock-pin slew at tt | <= 150 ps | 131.4 ps | sign-off, run 028 | met |
| clk_core insertion, every sink | <= 3.6 ns | 4.419 ns | own clock table, run 028 | **missed** |
| clk_core skew with OCV | <= 0.6 ns | 0.520 ns | own clock table, run 028 | met |
| clk_cam insertion | <= 3.0 ns | 2.981 ns | own clock table, run 028 | met |
| clk_cam skew with OCV | <= 0.5 ns | 0.406 ns | own clock table, run 028 | met |
| regional gate enables, propagated clocks | met | setup >= 7.42 ns at ss, hold >= 0.92 ns at ff | own clock table, run 028 | met |
| idle standard-cell power, cameras stopped | <= 15% of full | 12.5% (3.51 of 28.20 mW at ss) | own power ratio, run 028 | met |
| static IR drop, worst rail | <= 2% | 0.65% (10.4 mV) | sign-off, run 028 | met |
| line cycles, workload | <= 2,048 (budget 2,040) | 1379 | testbench, run 028 | met |
| size | 51,000 cells planned, 76,500 allowed | 51,018 logic cells | sign-off size, run 028 | met |
| die area | <= 6,608,821 um2 | 6608821 um2 | sign-off goals, run 028 | met |
| utilization | 45% at the floorplan, at most 10 points more after it | 47.6% at the floorplan with scan flops and taps, 49.1% routed | own utilization, run 028 | met |
| DRC, LVS, routing, antennas | clean | 0 DRC markers, LVS clean | sign-off, run 028 | met |
| mutants, all / control | 85% / 70% | 86.7% / 90% | sign-off, run 028 | met |
| four-state, scan shift, write-side gates | pass | no unknown control output; every chain shifts; every gate closes and wakes | own checks, run 028 | met |
| coverage, lines / branches | 90% | 99.4% / 98.8% | sign-off, run 028 | met |

Figures that touch the SRAMs rest on their typical-only timing views and are
estimates. The block is one flat level, so flat timing across a hierarchy does
not apply. The run records in `runs/` give each figure's run, and
`runs/README.rst` the table of runs.

What is closed: the RTL, its testbench and reference model, the constraints
of both modes, synthesis, floorplan, power grid, scan, our own clock network
with both skews and the `clk_cam` insertion delay, the idle power ratio,
routing, the GDS, the whole sign-off and the hand-off views. What is open:

- `clk_core` insertion delay, 4.419 ns against 3.6 (4.693 ns in release
  1.3). The latest sinks take 0.50 ns to select, 1.84 to 1.90 ns for the
  4.9 mm of trunk to the far taps (0.37 to 0.39 ns/mm at ss against the
  0.3 of the budget), 0.38 ns of regional gate, 1.08 to 1.10 ns of
  distribution, 0.22 to 0.48 ns of leaf and 0.26 to 0.38 ns of padding that
  balances the regions. Trunk and distribution set it: with single
  clkinv_16 stages and four stages below each gate, this kit and outline
  give about 4.4 ns (`doc/clock_plan.rst`). Structures tried after the
  decomposition of run 011: runs 012 to 015, 018, 020, 024 and 027; two
  inverters per trunk stage gained 0.025 ns a stage on the estimates and
  were not built.

`clk_cam` met its 3.0 ns again in release 1.4 (2.981 ns, 3.279 ns in release
1.3), with 19 ps to spare: the two-stage arms took 0.26 ns off its trunk.

## Use

The project needs the sign-off command `signoff` and the tools listed in
`tools/README.rst` (synthesis, the router, the simulator and equivalence),
all installed on the machine, and the sky130A kit in `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the CI checks, which `.ci/run` calls: lock, design, testbench, coverage and mutants; synthesis; the flow through placement with its constraint, placement and supply check; equivalence of the placed netlist with the RTL; the early sign-off on the placed DEF; the floorplan and scan check |
| `make synth` | synthesis |
| `make floorplan place cts route eco finish` | the layout flow, stage by stage |
| `make signoff` | the whole sign-off, recorded in `runs/signoff.csv`, and then the project's own checks (`make own`) |
| `make handoff` | GDS, abstract, Liberty per corner, netlist, SPEF and standalone SDC in `build/handoff` |

`build/` is a scratch folder, and every result rebuilds from the committed
files. The test cases are committed with their generator,
`python3 model/gen_cases.py`.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and what happens where requests meet.
- `doc/integration.rst` and `doc/clock_plan.rst`: notes for the SoC's top level.
- `doc/design_review.rst`: the review findings, their fixes and their tests.
- `tb/README.rst`, `tests/cases/README.rst`, `flow/README.rst`,
  `signoff/own/README.rst`: the testbench, the cases, the layout flow and the
  project's own checks.
