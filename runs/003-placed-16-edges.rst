003 Placement at 16 edges
=========================

The netlist of 59,504 cells (16 edges) was placed on the planned floorplan
with scan flops swapped in and eight chains stitched, clock gates in, and
ideal clocks with 5% OCV and the specification's uncertainty at ss.

.. list-table::
   :header-rows: 1

   * - paths
     - worst slack
     - failing endpoints
   * - clk_core register to register
     - +0.290 ns
     - 0
   * - clk_cam
     - +5.151 ns
     - 0
   * - reset recovery
     - +0.390 ns
     - 0
   * - crossings (max delay)
     - +3.308 ns
     - 0

The closest paths are the matcher's merged point to its output register (17
levels), the core reset from its synchronizer to channel 3 (2.8 mm, 28
buffers) and the tracker's predict, distance and cost chain. The reset is
the one at risk once the clock tree adds latency, because its far end is
clocked late.

A trial global route used 20% of the tracks with 80 gcell edges over
capacity, the worst at 111% just south of the tracker's store.

Utilization was 45.0% at the floorplan and 48% after placement. Die
5748.40 x 1149.68 um, core 5608.32 x 1120.64 um.

Not run here: the clock tree, hold, routing and IR drop.
