006 First routed run: skew after extraction
===========================================

The first run through detailed routing (build/flow/c2) padded the regions at
the tree only, on the placement's estimates. Routing itself was clean, and
the clock trees drifted apart once extracted:

.. list-table::
   :header-rows: 1

   * - figure
     - tree, estimate
     - global route, estimate
     - extracted
   * - clk_core insertion (ns)
     - 4.965
     - 5.816
     - 5.868
   * - clk_core skew with OCV (ns)
     - 0.501
     - 0.652
     - 0.726
   * - clk_core nominal spread (ns)
     - 0.233
     - 0.330
     - 0.415
   * - clk_cam insertion, skew (ns)
     - 2.913, 0.290
     - 3.400, 0.409
     - 3.271, 0.432

The routed timing was setup +2.114 ns at ss, hold +0.976 ns at ss and
+0.328 ns at ff, no router violation after six iterations, and no antenna
violation.

The regions do not move together from estimate to extraction: channel 2's
earliest sinks fell 0.28 ns, the matcher's 0.18 ns. The global route's
estimate followed extraction to within about 0.08 ns, the placement's did
not. We therefore pad again at two later points: the tree tops after global
routing, and every leaf net in an ECO round on the extracted parasitics.
