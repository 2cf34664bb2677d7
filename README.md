# Godetia-CGP

Godetia-CGP is the contact-wire stagger and height processor of a
roof-mounted overhead-line inspection SoC. Four line cameras look up at the
wires. Each camera line is reduced to a list of subpixel edges, each edge
becomes a ray through its camera's ray table, cameras 0 and 2 triangulate
candidate wire points, and a point is kept only when cameras 1 and 3 confirm
it. A tracker follows up to 64 wires through crossings and overlaps and sends
one 64-bit record per wire per line to the processor's DMA, one line from all
four cameras every 2,048 core cycles.

The block is one flat level, `godetia_cgp`, in sky130hd: 51,018 logic cells
after synthesis with 12 edges per camera line in release 1.4 and 50,920 with
the counter clear of release 1.5 (the planned size is 51,000), nine
sky130 SRAM macros, and a gated `clk_core` trunk at 83.33 MHz beside a
62.5 MHz camera clock whose FIFO write sides stop while their cameras do.

<img src="doc/layout.png" width="720" alt="Routed layout: two rows of SRAMs with the logic band between them">

## Status

Release 1.6 is release 1.5 with spare cells in its base layers and a first
change made in metal alone: `EDGE_THRESHOLD` now resets to 48 and `ID`
reads 0x43475032, its last byte giving the layout revision
(`doc/interface.rst`). The stack of layouts is:

- release 1.4, the flow's own layout, rebuilt bit for bit;
- ECO 1 (release 1.5), the counter clear, a functional ECO on release 1.4's
  routed database (`eco/`);
- the spare stage, 47 clusters of spare gates added to ECO 1's database with
  every cell in place (`spare/`, floorplan notes in `doc/plan.rst`);
- ECO 2 (release 1.6), eight spare connections at named nets, in metal and
  vias only (`eco/eco2_layout.tcl`).

Run 034, one `make signoff` from commit `68c660e` in an empty build
folder, rebuilt all four layouts (release 1.4 and ECO 1 bit for bit as in
run 031), signed off each of them and ran the own checks on each database.
`make handoff` then wrote the hand-off views from ECO 2's database. Every
sign-off covers both modes at all three corners and is recorded in
`runs/signoff.csv`. The later commits change documents and records only.

- Release 1.4: `SIGNOFF PASS godetia_cgp: 29 passed`.
- ECO 1: `SIGNOFF OPEN godetia_cgp-eco1: 29 passed; open: goals`, the open
  goal being its rerouted nets.
- Spare stage: `SIGNOFF PASS godetia_cgp-spare: 30 passed`.
- ECO 2: `SIGNOFF PASS godetia_cgp-eco2: 30 passed`.
- Own checks on every database: all pass but the clock table, which misses
  the `clk_core` insertion delay; every new-logic mutant of both ECOs is
  killed.

The block is **not signed off** at every target: the `clk_core` insertion
delay is still missed, and ECO 1 missed one of its own goals, the number of
rerouted nets. Both stand open in `signoff/pending`.

| target | limit | measured, release 1.6 | source | status |
|---|---|---|---|---|
| setup, functional, ss / tt / ff | >= 0 | +0.52 / +3.65 / +4.57 ns | sign-off, run 034 | met |
| hold, functional, ss / tt / ff | >= 0 | +0.42 / +0.21 / +0.11 ns | sign-off, run 034 | met |
| setup and hold, shift | >= 0 | setup +6.93 ns at ss, hold +0.11 ns at ff | sign-off, run 034 | met |
| clock-pin slew at tt | <= 150 ps | 131.4 ps | sign-off, run 034 | met |
| clk_core insertion, every sink | <= 3.6 ns | 4.422 ns | own clock table, run 034 | **missed** |
| clk_core skew with OCV | <= 0.6 ns | 0.520 ns | own clock table, run 034 | met |
| clk_cam insertion | <= 3.0 ns | 2.981 ns | own clock table, run 034 | met |
| clk_cam skew with OCV | <= 0.5 ns | 0.406 ns | own clock table, run 034 | met |
| regional gate enables, propagated clocks | met | setup >= 7.42 ns at ss, hold >= 0.92 ns at ff | own clock table, run 034 | met |
| idle standard-cell power, cameras stopped | <= 15% of full | 12.5% (3.52 of 28.20 mW at ss) | own power ratio, run 034 | met |
| static IR drop, worst rail | <= 2% | 0.65% (10.4 mV) | sign-off, run 034 | met |
| line cycles, workload | <= 2,048 (budget 2,040) | 1379 | testbench, run 034 | met |
| size | 51,000 cells planned, 76,500 allowed | 50,920 logic cells in the patched synthesis | sign-off size, run 034 | met |
| die area | <= 6,608,821 um2 | 6608821 um2 | sign-off goals, run 034 | met |
| utilization | 45% at the floorplan, at most 10 points more after it | 47.6% at the floorplan, 49.2% routed with the spares | own utilization, run 034 | met |
| DRC, LVS, routing, antennas | clean | 0 DRC markers, LVS clean | sign-off, run 034 | met |
| mutants, all / control | 85% / 70% | 86.7% / 90%; the 39 new-line mutants of ECO 1 and the 100 of ECO 2 all killed | sign-off and new-logic mutants, run 034 | met |
| four-state, scan shift, write-side gates | pass | no unknown control output; every chain shifts; every gate closes and wakes | own checks, run 034 | met |
| coverage, lines / branches | 90% | 99.4% / 98.8% | sign-off, run 034 | met |
| spares: cells added, removed, moved, resized; nets rerouted | <= 705, 0, 0, 0; <= 47 | 611 (diodes not counted), 0, 0, 0; 47 | sign-off goals, run 034 | met |
| ECO 2: cells added, removed, moved, resized; nets rerouted | 0, 0, 0, 0; <= 28 | 0, 0, 0, 0; 23 | sign-off goals, run 034 | met |
| ECO 2: equivalence, frozen base layers and met5 | proved; kept | proved; kept | sign-off equiv and frozen, run 034 | met |
| ECO 1: nets rerouted | <= 860 | 1128 | sign-off goals, run 034 | **missed** |

Figures that touch the SRAMs rest on their typical-only timing views and are
estimates. The block is one flat level, so flat timing across a hierarchy does
not apply. The run records in `runs/` give each figure's run, and
`runs/README.rst` the table of runs.

What is closed: the RTL, its testbench and reference model, the constraints
of both modes, synthesis, floorplan, power grid, scan, our own clock network
with both skews and the `clk_cam` insertion delay, the idle power ratio,
routing, the GDS, the whole sign-off, the hand-off views, the counter clear
of release 1.5, the spare cells and the metal-only change of release 1.6.
What is open:

- `clk_core` insertion delay, 4.422 ns against 3.6 (4.419 ns in release 1.4,
  4.693 ns in release 1.3). The latest sinks take 0.50 ns to select, 1.84 to
  1.90 ns for the 4.9 mm of trunk to the far taps (0.37 to 0.39 ns/mm at ss
  against the 0.3 of the budget), 0.38 ns of regional gate, 1.08 to 1.10 ns
  of distribution, 0.22 to 0.48 ns of leaf and 0.26 to 0.38 ns of padding
  that balances the regions. Trunk and distribution set it: with single
  clkinv_16 stages and four stages below each gate, this kit and outline
  give about 4.4 ns (`doc/clock_plan.rst`). Structures tried after the
  decomposition of run 011: runs 012 to 015, 018, 020, 024 and 027; two
  inverters per trunk stage gained 0.025 ns a stage on the estimates and
  were not built. Neither ECO reopened the clock structure.
- ECO 1's goal on rerouted nets: 1128 against 860. The goal, set from the
  synthesized difference before the ECO was first run, counted the nets of
  the new cones and their start points, but the frozen check also counts the
  nets of removed and repair cells, and the router moved 250 neighbouring
  nets, 17 of them clock nets, to make way (run 029). ECO 1 is kept as it
  was handed off; the later stages hold every net they do not change.

`clk_cam` keeps its 3.0 ns at 2.981 ns: no clock net was rerouted by the
spare stage or ECO 2, and the spares keep at least 6 um from the trunks.

## Spare cells and ECO 2

The spare set is generic and planned by density (`doc/plan.rst`, Spare
cells): 47 clusters, each of four inverters, two NAND2, two NOR2, an
AND-OR, an OR-AND, a MUX2 and an XOR2 at drive 2, a tie cell and two
diodes, 1% of the logic cells, spread over the four channels, the matcher,
the tracker and the always-on centre in proportion to their logic. The
stage places each spare on the nearest free sites that no met1 signal wire
crosses, so a metal-only change can reach its pins, ties its inputs low and
routes only the 47 tie nets.

Metal-only routes hold every other wire. The router moves neighbouring nets
and the clock trunks whatever their wire type, so both new stages route in
a scratch session in which every other net is a special net with its wires
as fixed shapes, and only the routed nets' wiring is spliced back into the
layout (`flow/hold_route.tcl`, `scripts/def_splice.py`).

ECO 2 stores bits 6 to 4 of `EDGE_THRESHOLD` inverted, since a metal change
cannot swap their flops (one set, two reset). Six spare inverters invert
the write data into the bank's hold mux and the stored bits for every
reader, while the hold input and the next scan flop stay on the stored bit.
For `ID`, the layout already decodes a read of address 0, and one spare
mux2 on each of read-data bits 0 and 1 loads the new value. The script
finds every object by query from named registers and ports, and the sign-off
proves the result equal to ECO 2's patched synthesis, with cells and fill
(the base layers) and the met5 straps unchanged.

<img src="doc/layout_spares.png" width="600" alt="ECO 2's eight spares in green and the free spares in yellow, among the frozen cells around the register block">

## ECO 1: counter clear

The ECO follows the usual late-change route. `eco/` holds three patches, to
the RTL (33 lines added and 6 changed in `cgp_regs`, `cgp_phase` and the top), to the reference
model and cases, and to the testbench, with a unit bench that puts each
counter update in the cycle of a clear, and a script that plants the 39
mutants of the new lines (all killed). make applies the patches to a copy
under `build/eco/src` and synthesizes it with the same script. Then
`eco/eco_layout.tcl`, a sequence of OpenROAD commands on release 1.4's
routed database:

- copies the fan-in cones of the 114 changed end points (the counters' and
  the maximum's D pins and their two clock gate enables) from the patched
  netlist, using 41 gates that the layout already has, and sweeps the 277
  gates that only the old cones read;
- places the 377 new cells by their loads with every other cell locked,
  repairs their slew and load (30 buffers) and routes the touched nets
  incrementally, then repairs antennas, fills and connects the supplies.

<img src="doc/layout_eco.png" width="600" alt="The ECO's new cells, highlighted among the frozen cells of the register block">

The ECO's sign-off configuration, `signoff/godetia_cgp_eco1.toml`, checks
the result against release 1.4's DEF: ports, pins, pin order, outline, the
clock tree and placement are kept (no cell moved or resized), the removed
cells are listed, and equivalence proves the final netlist equal to the
patched synthesis. `eco/README.rst` describes the steps and tests, and
`runs/029-eco-trials.rst` the trials that shaped the script.

## Use

The project needs the sign-off command `signoff` and the tools listed in
`tools/README.rst` (synthesis, the router, the simulator and equivalence),
all installed on the machine, and the sky130A kit in `$PDK_ROOT`.

| command | does |
|---|---|
| `make ci` | the CI checks, which `.ci/run` calls: lock, design, testbench, coverage and mutants; synthesis; the flow through placement with its constraint, placement and supply check; equivalence of the placed netlist with the RTL; the early sign-off on the placed DEF; the floorplan and scan check; ECO 1's configuration's lock, design, testbench, coverage and mutants on its patched copy; and ECO 2's configuration's lock, design and testbench on its patched copy |
| `make synth` | synthesis of release 1.4's RTL |
| `make floorplan place cts route eco finish` | the layout flow of release 1.4, stage by stage |
| `make eco-synth eco-layout` | ECO 1's patched synthesis and the ECO on release 1.4's routed database (`eco/README.rst`) |
| `make spare-layout` | the spare stage on ECO 1's database |
| `make eco2-synth eco2-layout` | ECO 2's patched synthesis and its metal-only change on the spare stage's database |
| `make signoff` | every layout, then the four whole sign-offs two at a time, each with its own checks, and both ECOs' new-logic mutants; all recorded in `runs/signoff.csv` |
| `make handoff` | GDS, abstract, Liberty per corner, netlist, SPEF and standalone SDC of release 1.6 in `build/handoff` |

CI (`.ci/run`, empty HOME) passed on fresh clones of `68c660e` and of the
commit that records run 034, in 14 minutes each. It leaves the layout after
placement to `make signoff`: routing, all four
whole sign-offs, both ECOs and the spare stage, the own checks, the unit
benches, ECO 2's coverage and mutants, and the new-logic mutants of both
ECOs.

`build/` is a scratch folder, and every result rebuilds from the committed
files. The test cases are committed with their generator,
`python3 model/gen_cases.py`.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and what happens where requests meet.
- `doc/integration.rst` and `doc/clock_plan.rst`: notes for the SoC's top level.
- `doc/design_review.rst`: the review findings, their fixes and their tests.
- `eco/README.rst`: the counter clear of release 1.5 and the metal-only
  change of release 1.6, their patches, tests and layout ECOs.
- `tb/README.rst`, `tests/cases/README.rst`, `flow/README.rst`,
  `signoff/own/README.rst`: the testbench, the cases, the layout flow and the
  project's own checks.
