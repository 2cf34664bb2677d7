009 Routed hand-off layout
==========================

The layout in build/flow/base, built from scratch with the flow as it now
stands: port buffers and the scan enable repair after placement, the trunk
and trees with 0.13 ns of slew at ss by the estimate, padding at the tree and
at global route, and the two ECO rounds. Sign-off's layout and timing checks
ran on it, each with its own report folder.

.. list-table:: Sign-off, layout and timing checks
   :header-rows: 1

   * - check
     - result
   * - placement, macros, grid, antenna, routing
     - passed; cell area 0.727 mm2, wire 4.17 m
   * - parasitics
     - every loaded net extracted
   * - slack
     - setup +0.978 ns at ss, +3.447 at tt, +4.438 at ff; hold +0.386,
       +0.201, +0.103; shift hold +0.099 ns at ff
   * - clocks
     - slew 133.95 ps at tt (at most 150); port skew 0.089 ns for clk_core,
       0.149 for clk_cam
   * - electrical
     - every slew, load and fanout limit met, a buffer at every port

The pending rows for parasitics, shift hold, clock slew and port buffers now
have nothing under them; sign-off asks for their removal.

.. list-table:: Clock trees, our extraction at ss with 5% OCV
   :header-rows: 1

   * - figure
     - run 008 (c3)
     - this run
   * - clk_core insertion (ns)
     - 5.467
     - 5.709
   * - clk_core skew with OCV (ns)
     - 0.557
     - 0.579
   * - clk_core nominal spread (ns)
     - 0.241
     - 0.273
   * - clk_cam insertion, skew (ns)
     - 3.423, 0.386
     - 3.339, 0.356

Before the ECO the skew was 0.594 ns, within 0.1 ns of the limit, so the
functional round padded 1233 leaf nets (1241 cells or resizes) and routed
2025 nets again; the rerouting gave back most of the gain, and the skew came
out at 0.579 ns. The shift round added 143 cells for hold on the scan paths.

Run time on 8 threads: floorplan 0.4 min, placement 0.6 min, tree 3.3 min,
global route 0.3 min, detailed route 0.2 min, ECO 10.1 min, finish 0.5 min.
Global route left 3346 tracks over the adjusted capacity on 3139 edges, all
with free tracks; the detailed router converged in five iterations.

Open: insertion delay (5.71 ns against 3.6, 3.34 against 3.0 for clk_cam)
and the plan's two buffer levels below a regional gate (7 to 10 cells). Not
run here: drc, lvs, power, ir and the checks that read the final netlist.
