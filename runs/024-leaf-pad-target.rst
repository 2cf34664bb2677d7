024 Leaf padding target against the latest unpadded leaf
========================================================

In run 023 the latest sink of ``clk_core``, at 4.537 ns, sat behind two
leaf pads (``clk_cluster_chan0_65``), while the latest sink of channel 0
without a leaf pad arrived at 4.329 ns. ``clk_cam`` looked the same: 3.286 ns
behind pads against 3.152 ns without. So we asked whether the padding
target, and not the tree, costs the last 0.2 ns of both insertions. This run
tried it in a worktree at commit 0e9a510 with two changes to the flow, built
to GDS from an empty build folder, and judged the result with the own clock
table on the flow's extraction (``6_final_slow.spef`` and
``6_final_fast.spef``), at ss with 5% OCV.

Arrivals of run 023 by kind of leaf
-----------------------------------

Latest late arrival in ns; a leaf pad is a delay cell ahead of a cluster
buffer or leaf gate, a region pad one ahead of a region's drives.

.. list-table::
   :header-rows: 1

   * - region
     - sign-off extraction, no leaf pad
     - sign-off extraction, leaf-padded
     - flow extraction, no leaf pad
     - flow extraction, leaf-padded
   * - channel 0
     - 4.329
     - 4.537
     - 4.256
     - 4.468
   * - channel 3
     - 4.350
     - 4.503
     - 4.303
     - 4.448
   * - centre
     - 4.521
     - 4.529
     - 4.471
     - 4.492
   * - ``clk_cam``
     - 3.152
     - 3.286
     - 3.124
     - 3.258

The centre's leaves without leaf pads are region-padded: global routing
lifted the centre, the matcher, the tracker and the inner channels to the
middle of the latest distribution, and that was the centre's own whole-gate
distribution (4.531 ns nominal on the routes' estimates, against 4.510 and
4.522 for channels 0 and 3). The ECO then padded every early leaf up to the
nominal mean of the latest distribution, 4.134 ns. So the padded leaves of
the far channels do not overshoot the clock's latest unpadded leaf. They
stand where the centre's region padding puts the whole clock, and the far
channels' own latest leaves lie 0.15 to 0.2 ns below.

Changes tried
-------------

- The leaf target at every round is capped at 0.15 ns below the latest leaf
  without a leaf pad (``CLOCK_LEAF_PAD_MARGIN``), which the 0.6 ns skew
  budget allows with the leaf tolerance of 0.06 ns.
- The ECO takes the pads off any leaf that the tree padded on the
  placement's estimates and that stands above the latest unpadded leaf once
  routed, and pads it again on the extracted parasitics.

Results
-------

.. code-block:: text

   ECO func: clk_core latest unpadded leaf 4.252 ns, 0 padded leaves above it
   ECO func: clk_cam latest unpadded leaf 2.966 ns, 0 padded leaves above it
   Clock padding: clk_core leaf target 4.102 ns, latest unpadded leaf 4.252 ns

.. list-table:: Own clock table on the flow's extraction
   :header-rows: 1

   * - layout
     - ``clk_core`` insertion, skew
     - ``clk_cam`` insertion, skew
   * - run 023
     - 4.492, 0.551
     - 3.258, 0.479
   * - this run
     - 4.472, 0.564
     - 3.122, 0.515

No leaf overshot after routing, so the second change did nothing. The cap
moved the ``clk_core`` leaf target by 23 ps only, because the latest leaf
without a leaf pad is a region-padded leaf of the centre. For ``clk_cam`` it
gained 0.14 ns of insertion and lost the skew target (0.515 against 0.5): 38
leaves were padded instead of 526, and the nominal spread rose from 0.232 to
0.282 ns. Neither insertion target comes within reach, so both changes were
dropped and the flow stays as in run 023. The padding only adds what the
slowest distribution's spread and the skew target require; the insertion is
set by the tree itself (run 018 and ``doc/clock_plan.rst``).

Not run: the sign-off extraction and the whole sign-off on this layout.
