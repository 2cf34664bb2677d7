# Godetia-CGP

Godetia-CGP is the contact-wire stagger and height processor of a
roof-mounted overhead-line inspection SoC. Four line cameras look up at the
wires. Each camera line is reduced to a list of subpixel edges, each edge
becomes a ray through its camera's ray table, cameras 0 and 2 triangulate
candidate wire points, and a point is kept only when cameras 1 and 3 confirm
it. A tracker follows up to 64 wires through crossings and overlaps and sends
one 64-bit record per wire per line to the processor's DMA, one line from all
four cameras every 2,048 core cycles.

The block is one flat level, `godetia_cgp`, in sky130hd: 51,178 cells after
synthesis with 12 edges per camera line (the planned size is 51,000), nine
sky130 SRAM macros, and a gated `clk_core` trunk at 83.33 MHz beside a
62.5 MHz camera clock.

<img src="doc/layout.png" width="720" alt="Routed layout: two rows of SRAMs with the logic band between them">

## Status

Release 1.1 is the layout built by run 019 from commit `9a59e88` in an empty
build folder with one `make signoff`; `make handoff` then wrote the hand-off
views from the same database. It replaces release 1.0 (run 017), whose
`clk_core` skew missed its target. The whole sign-off ends
`SIGNOFF PASS godetia_cgp: 29 passed` in both modes at all three corners
(recorded in `runs/signoff.csv`). The project's own checks miss two targets
of the specification: the `clk_core` insertion delay and the idle power
ratio. The block is therefore **not signed off** at every target; those
items stand open in `signoff/pending` with their best figures.

| target | limit | measured | source | status |
|---|---|---|---|---|
| setup, functional, ss / tt / ff | >= 0 | +0.55 / +3.32 / +4.42 ns | sign-off, run 019 | met |
| hold, functional, ss / tt / ff | >= 0 | +0.37 / +0.18 / +0.11 ns | sign-off, run 019 | met |
| setup and hold, shift | >= 0 | setup +6.80 ns at ss, hold +0.11 ns at ff | sign-off, run 019 | met |
| clock-pin slew at tt | <= 150 ps | 132.8 ps | sign-off, run 019 | met |
| clk_core insertion, every sink | <= 3.6 ns | 4.584 ns | own clock table, run 019 | **missed** |
| clk_core skew with OCV | <= 0.6 ns | 0.544 ns | own clock table, run 019 | met |
| clk_cam insertion | <= 3.0 ns | 2.925 ns | own clock table, run 019 | met |
| clk_cam skew with OCV | <= 0.5 ns | 0.403 ns | own clock table, run 019 | met |
| regional gate enables, propagated clocks | met | setup >= 7.55 ns at ss, hold >= 0.88 ns at ff | own clock table, run 019 | met |
| idle standard-cell power, cameras stopped | <= 15% of full | 19.4% (6.07 of 31.30 mW at ss) | own power ratio, run 019 | **missed** |
| static IR drop, worst rail | <= 2% | 0.67% (10.8 mV) | sign-off, run 019 | met |
| line cycles, workload | <= 2,048 (budget 2,040) | 1379 | testbench, run 019 | met |
| size | 51,000 cells planned, 76,500 allowed | 51178 logic cells | sign-off size, run 019 | met |
| die area | <= 6,608,821 um2 | 6608821 um2 | sign-off goals, run 019 | met |
| utilization | 45% at the floorplan, at most 10 points more after it | 45.0% at the floorplan with the cells before scan; 47.6% with scan flops and taps, 49.1% routed | floorplan check (CI) and own utilization, run 019 | met |
| DRC, LVS, routing, antennas | clean | 0 DRC markers, LVS clean | sign-off, run 019 | met |
| mutants, all / control | 85% / 70% | 86.7% / 90% | sign-off, run 019 | met |
| four-state, scan shift | pass | no unknown control output; every chain shifts | own checks, run 019 | met |
| coverage, lines / branches | 90% | 99.4% / 98.8% | sign-off, run 019 | met |

Figures that touch the SRAMs rest on their typical-only timing views and are
estimates. The block is one flat level, so flat timing across a hierarchy does
not apply. The run records in `runs/` give each figure's run, and
`runs/README.rst` the table of runs.

What is closed: the RTL, its testbench and reference model, the constraints
of both modes, synthesis, floorplan, power grid, scan, our own clock network
with its skew, routing, the GDS, the whole sign-off and the hand-off views.
What is open:

- `clk_core` insertion delay, 4.584 ns against 3.6. The outer channels'
  latest sinks take 0.50 ns to select, 1.79 to 1.84 ns for 4.93 mm of trunk
  (0.37 ns/mm late at ss), 0.37 to 0.39 ns of regional gate, 1.2 to 1.4 ns
  of distribution and leaf, and 0.47 to 0.67 ns of padding that balances the
  regions. A single clkinv_16 stage cannot drive the extracted met3 much
  faster (run 018); two inverters per stage were refused by the router.
  Structures tried after the decomposition of run 011: runs 012 to 015 and
  run 018, whose best layout reached 4.53 ns.
- Idle power, 19.4% of full load against 15%. With the cameras stopped the
  centre's always-on network, the camera clock network, which keeps running,
  the input units and `cgp_phase` draw most of it; gating the trunk arms
  would save 0.26 mW (about 18.4%) and was not made (run 018).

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
