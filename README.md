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

Release 1.0 is the layout built by run 017 from commit `3d0cac4` in an empty
build folder with one `make signoff`; `make handoff` then wrote the hand-off
views from the same database. The whole sign-off ends
`SIGNOFF PASS godetia_cgp: 29 passed` in both modes at all three corners
(recorded in `runs/signoff.csv`). The project's own checks miss three
targets of the specification: the `clk_core` insertion delay and skew and
the idle power ratio. The block is therefore **not signed off** at every
target; those items stand open in `signoff/pending` with their best
figures. The utilization check passed on a second call, after its input DEF
was written (run 017).

| target | limit | measured | source | status |
|---|---|---|---|---|
| setup, functional, ss / tt / ff | >= 0 | +0.60 / +3.40 / +4.47 ns | sign-off, run 017 | met |
| hold, functional, ss / tt / ff | >= 0 | +0.42 / +0.20 / +0.10 ns | sign-off, run 017 | met |
| setup and hold, shift | >= 0 | setup +6.31 ns at ss, hold +0.10 ns at ff | sign-off, run 017 | met |
| clock-pin slew at tt | <= 150 ps | 131.9 ps | sign-off, run 017 | met |
| clk_core insertion, every sink | <= 3.6 ns | 5.115 ns | own clock table, run 017 | **missed** |
| clk_core skew with OCV | <= 0.6 ns | 0.712 ns | own clock table, run 017 | **missed** |
| clk_cam insertion | <= 3.0 ns | 2.926 ns | own clock table, run 017 | met |
| clk_cam skew with OCV | <= 0.5 ns | 0.407 ns | own clock table, run 017 | met |
| regional gate enables, propagated clocks | met | setup >= 7.19 ns at ss, hold >= 1.00 ns at ff | own clock table, run 017 | met |
| idle standard-cell power, cameras stopped | <= 15% of full | 19.2% (5.99 of 31.20 mW at ss) | own power ratio, run 017 | **missed** |
| static IR drop, worst rail | <= 2% | 0.67% (10.8 mV) | sign-off, run 017 | met |
| line cycles, workload | <= 2,048 (budget 2,040) | 1379 | testbench, run 017 | met |
| size | 51,000 cells planned, 76,500 allowed | 51178 logic cells | sign-off size, run 017 | met |
| die area | <= 6,608,821 um2 | 6608821 um2 | sign-off goals, run 017 | met |
| utilization, routed | 45% at the floorplan | 49.1% routed | sign-off, run 017 | met |
| DRC, LVS, routing, antennas | clean | 0 DRC markers, LVS clean | sign-off, run 017 | met |
| mutants, all / control | 85% / 70% | 86.7% / 90% | sign-off, run 017 | met |
| four-state, scan shift, utilization | pass | no unknown control output; every chain shifts; 45.0% at the floorplan | own checks, run 017 | met |
| coverage, lines / branches | 90% | 99.4% / 98.8% | sign-off, run 017 | met |

Figures that touch the SRAMs rest on their typical-only timing views and are
estimates. The block is one flat level, so flat timing across a hierarchy does
not apply. The run records in `runs/` give each figure's run, and
`runs/README.rst` the table of runs.

What is closed: the RTL, its testbench and reference model, the constraints
of both modes, synthesis, floorplan, power grid, scan, our own clock network,
routing, the GDS, the whole sign-off and the hand-off views. What is open:

- `clk_core` insertion delay, 5.115 ns against 3.6. The far channel's latest
  sink takes 0.50 ns to select, 1.87 ns for 4.9 mm of trunk (0.38 ns/mm at
  ss), 0.30 ns of regional gate, 1.28 ns to spread over its column and 1.03 ns
  of padding up to the centre's always-on part. Four structures were tried
  after the decomposition of run 011 (runs 012 to 015); the best reached
  4.84 ns.
- `clk_core` skew, 0.712 ns against 0.6. Run 015 met it at 0.586 ns; the
  release's leaves, resized for the clock-pin slew after run 016, spread the
  centre's always-on part by 0.30 ns.
- Idle power, 19.2% of full load against 15%. The always-on distributions,
  the registers that keep their clock with the cameras stopped and the trunk
  hold it there; gating the trunk arms while their regions are closed would
  change the architecture and was not started.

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
