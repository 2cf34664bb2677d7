007 Clock balance in the ECO stage
==================================

The ECO round pads every net that drives clock pins up to the latest one, on
the extracted parasitics, and routes the changes again.

On build/flow/c2 it brought clk_core from 0.620 ns of skew to 0.552 ns (376
cells). On the next run (build/flow/base) the same step left 0.650 ns:

- The padded nets were predicted to within 0.12 ns, but the timing repair
  that followed the padding resized clock buffers, and the centre's output
  rows came out 0.13 ns late and the matcher 0.1 ns early.
- The smallest delay cell adds about 0.15 to 0.2 ns, so nets less than that
  short of the target stayed where they were; the earliest leaves were
  0.16 ns early.
- Padding a net makes its parent lighter, which moved its unpadded siblings
  by up to 0.09 ns.

Fixes: every repeater and gate of both trees is dont_touch before any timing
repair; a leaf net too close to the target for a delay cell gets a weaker
size of its own driver; the leaf step makes up to three passes.

.. list-table:: build/flow/base, extracted
   :header-rows: 1

   * - figure
     - before the fixes
     - after
   * - clk_core skew with OCV (ns)
     - 0.650
     - 0.495
   * - clk_core nominal spread (ns)
     - 0.317
     - 0.182
   * - clk_core insertion (ns)
     - 6.022
     - 5.610
   * - clk_cam skew (ns)
     - 0.400
     - 0.408
   * - setup at ss, hold at ss and ff (ns)
     - +0.806, +0.423, +0.100
     - +0.895, +0.448, +0.105

The leaf padding took 433 cells or resizes for clk_core and 76 for clk_cam,
and 593 cells were new or resized in the round.
