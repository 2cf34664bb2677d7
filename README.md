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

Release 1.3 is the layout built by run 026 from commit `2d1077c` in an empty
build folder with one `make signoff`; `make handoff` then wrote the hand-off
views from the same database. Against release 1.2 it drops a line group that
is still incomplete one line period after it opened, so a camera that stops
part-way through a line and resumes in another can no longer complete the
stopped line with the other line's tail, and it moves the always-on whole
leaf gates to within 250 um of their taps, which kept the `clk_core` skew
target on the new placement. The whole sign-off ends
`SIGNOFF PASS godetia_cgp: 29 passed` in both modes at all three corners
(recorded in `runs/signoff.csv`). The project's own checks miss two targets
of the specification: the insertion delay of `clk_core` and that of
`clk_cam`. The block is therefore **not signed off** at every target; those
items stand open in `signoff/pending` with their best figures.

| target | limit | measured | source | status |
|---|---|---|---|---|
| setup, functional, ss / tt / ff | >= 0 | +0.49 / +3.59 / +4.54 ns | sign-off, run 026 | met |
| hold, functional, ss / tt / ff | >= 0 | +0.43 / +0.22 / +0.11 ns | sign-off, run 026 | met |
| setup and hold, shift | >= 0 | setup +7.25 ns at ss, hold +0.11 ns at ff | sign-off, run 026 | met |
| clock-pin slew at tt | <= 150 ps | 130.2 ps | sign-off, run 026 | met |
| clk_core insertion, every sink | <= 3.6 ns | 4.693 ns | own clock table, run 026 | **missed** |
| clk_core skew with OCV | <= 0.6 ns | 0.549 ns | own clock table, run 026 | met |
| clk_cam insertion | <= 3.0 ns | 3.279 ns | own clock table, run 026 | **missed** |
| clk_cam skew with OCV | <= 0.5 ns | 0.469 ns | own clock table, run 026 | met |
| regional gate enables, propagated clocks | met | setup >= 7.27 ns at ss, hold >= 0.98 ns at ff | own clock table, run 026 | met |
| idle standard-cell power, cameras stopped | <= 15% of full | 12.6% (3.59 of 28.60 mW at ss) | own power ratio, run 026 | met |
| static IR drop, worst rail | <= 2% | 0.65% (10.5 mV) | sign-off, run 026 | met |
| line cycles, workload | <= 2,048 (budget 2,040) | 1379 | testbench, run 026 | met |
| size | 51,000 cells planned, 76,500 allowed | 51,018 logic cells | sign-off size, run 026 | met |
| die area | <= 6,608,821 um2 | 6608821 um2 | sign-off goals, run 026 | met |
| utilization | 45% at the floorplan, at most 10 points more after it | 47.6% at the floorplan with scan flops and taps, 49.2% routed | own utilization, run 026 | met |
| DRC, LVS, routing, antennas | clean | 0 DRC markers, LVS clean | sign-off, run 026 | met |
| mutants, all / control | 85% / 70% | 86.7% / 90% | sign-off, run 026 | met |
| four-state, scan shift, write-side gates | pass | no unknown control output; every chain shifts; every gate closes and wakes | own checks, run 026 | met |
| coverage, lines / branches | 90% | 99.4% / 98.8% | sign-off, run 026 | met |

Figures that touch the SRAMs rest on their typical-only timing views and are
estimates. The block is one flat level, so flat timing across a hierarchy does
not apply. The run records in `runs/` give each figure's run, and
`runs/README.rst` the table of runs.

What is closed: the RTL, its testbench and reference model, the constraints
of both modes, synthesis, floorplan, power grid, scan, our own clock network
with both skews, the idle power ratio, routing, the GDS, the whole sign-off
and the hand-off views. What is open:

- `clk_core` insertion delay, 4.693 ns against 3.6. The latest sinks, in
  channel 0, take 0.51 ns to select, 1.97 ns for 4.9 mm of trunk (about
  0.40 ns/mm late at ss), 0.39 ns of regional gate, 1.04 ns of
  distribution, 0.36 ns of leaf and 0.43 ns of padding that balances the
  regions. A single clkinv_16 stage cannot drive the extracted met3 much
  faster (run 018); two inverters per stage were refused by the router.
  Structures tried after the decomposition of run 011: runs 012 to 015, 018
  and 020, and a lower padding target in run 024. The best whole run reached
  4.537 ns (run 023), the best layout 4.47 ns (run 020, trial C, on the
  flow's extraction). Release 1.3 is 0.16 ns later than release 1.2: on the
  new placement every region was padded up to a later target, and moving the
  whole gates, which kept the skew, cost 0.06 ns of it (runs 025 and 026).
- `clk_cam` insertion delay, 3.279 ns against 3.0. It met the target
  (2.925 ns, run 019) until each write side got its gate. The latest sink,
  a storage row of channel 3, takes 0.48 ns in the gate, 0.38 ns in its
  drive and 0.39 ns in its row gate; the unpadded floor of that structure
  is 3.04 ns, and the padding that lifts the inner channels to the skew
  target adds the rest (run 020). A lower padding target brought it to
  3.12 ns on the flow's extraction but broke the 0.5 ns skew (run 024).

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
