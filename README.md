# Godetia-CGP

Godetia-CGP is the contact-wire stagger and height processor of a
roof-mounted overhead-line inspection SoC. Four line cameras look up at the
wires. Each camera line is reduced to a list of subpixel edges, each edge
becomes a ray through its camera's ray table, cameras 0 and 2 triangulate
candidate wire points, and a point is kept only when cameras 1 and 3 confirm
it. A tracker follows up to 64 wires through crossings and overlaps and sends
one 64-bit record per wire per line to the processor's DMA, one line from all
four cameras every 2,048 core cycles.

The block is one flat level, `godetia_cgp`, in sky130hd: 51,046 logic cells
after synthesis with 12 edges per camera line, nine sky130 SRAM macros, and
a gated `clk_core` trunk at 83.33 MHz beside a 62.5 MHz camera clock.

<img src="doc/layout.png" width="720" alt="Routed layout: two rows of SRAMs with the logic band between them">

## Status

The block is **not signed off**. The whole sign-off run on the routed layout
of commit `6122749` ends `SIGNOFF PASS` (29 checks, both modes at all three
corners, run 010), but the project's own checks miss two targets, the clock
insertion delay and the idle power ratio. Both stand in `signoff/pending`
with their figures and causes.
The RTL is frozen at commit `6c7c904` (its last change set 12 edges per
line), and the outline (5748.40 x 1149.68 um die) with it.

| target | limit | measured | source | status |
|---|---|---|---|---|
| setup, functional, ss / tt / ff | >= 0 | +0.98 / +3.45 / +4.44 ns | sign-off, run 010 | met |
| hold, functional, ss / ff | >= 0 | +0.39 / +0.10 ns | sign-off, run 010 | met |
| setup and hold, shift | >= 0 | met (worst hold +0.10 ns at ff) | sign-off, run 010 | met |
| clk_core insertion, every sink | <= 3.6 ns | 5.53 ns | own clock table, run 010 | **missed** |
| clk_core skew with OCV | <= 0.6 ns | 0.579 ns | own clock table, run 010 | met |
| clk_cam insertion | <= 3.0 ns | 3.28 ns | own clock table, run 010 | **missed** |
| clk_cam skew with OCV | <= 0.5 ns | 0.422 ns | own clock table, run 010 | met |
| regional gate enables, propagated clocks | met | setup >= 7.16 ns, hold >= 0.98 ns at ff | own clock table, run 010 | met |
| idle standard-cell power, cameras stopped | <= 15% of full | 19.4% (5.38 of 27.80 mW at ss) | own power ratio, run 010 | **missed** |
| static IR drop per rail | <= 2% | passes the sign-off check | sign-off, run 010 | met |
| line cycles, workload | <= 2,048 (budget 2,040) | 1,379 | testbench, run 010 | met |
| planned size | 38,000 cells | 51,046 logic cells (12 edges, the nearest legal setting) | sign-off size, run 001 | over plan |
| utilization at the floorplan | 45% | 45.0% (48.9% routed) | own utilization, run 010 | met |
| DRC, LVS, routing, antennas | clean | clean | sign-off, run 010 | met |
| mutants, all / control | 85% / 70% | 86.7% / 90% | sign-off, run 010 | met |
| coverage, lines / branches | 90% | 98.7% / 97.6% | sign-off, run 010 | met |

Figures that touch the SRAMs rest on their typical-only timing views and are
estimates. The block is one flat level, so flat timing across a hierarchy does
not apply. The run records in `runs/` give each figure's run, and
`runs/README.rst` the table of runs.

What is closed: the full RTL, its testbench and reference model, the
constraints of both modes, synthesis, floorplan, power grid, scan, clock
trees, routing, the GDS and the hand-off views. What is open: the clock
insertion delay (the trunk costs 0.50 ns/mm after extraction against the
plan's 0.22), the idle power ratio (the always-on trunk and its padding draw
3.3 mW with the cameras stopped), and the planned size, which every legal edge count exceeds.

## Use

The project needs the sign-off command `signoff` and the tools listed in
`tools/README.rst` (synthesis, the router, the simulator and equivalence),
all installed on the machine, and the sky130A kit in `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the CI checks, which `.ci/run` calls: lock, design, testbench, coverage and mutants; synthesis; the flow through placement with its constraint, placement and supply check; equivalence of the placed netlist with the RTL; the early sign-off on the placed DEF; the floorplan and scan check |
| `make synth` | synthesis |
| `make floorplan place cts route eco finish` | the layout flow, stage by stage |
| `make signoff` | the whole sign-off and then the project's own checks (`make own`) |
| `make handoff` | GDS, abstract, Liberty per corner, netlist, SPEF and SDC in `build/handoff` |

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
