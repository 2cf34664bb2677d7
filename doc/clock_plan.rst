Clock plan
==========

Godetia-CGP has two functional clocks and a scan clock, each with its own
network inside the block. The SoC supplies one pin load per clock and no tree
of its own inside the outline.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - sinks
     - role
   * - ``clk_core``
     - west edge, mid-height
     - 83.33 MHz (12.0 ns)
     - 13,976 flops and 9 SRAM clock pins
     - all core logic
   * - ``clk_cam``
     - south edge, centre
     - 62.5 MHz (16.0 ns)
     - 702 flops
     - the four FIFO write sides; asynchronous to ``clk_core``
   * - ``scan_clk``
     - west edge
     - 25 MHz (40.0 ns)
     - both networks
     - scan; replaces both clocks when ``test_mode`` is 1

Structure
---------

- Each clock passes a root select of two NAND stages at its pin.
- ``clk_core`` runs as a trunk of single clkinv_16 along the middle of the
  band on met3, shared for 2.71 mm to the middle of the strip and then split
  into a west and an east arm of 2.23 mm, three evenly spaced inverters each.
- Seven taps: channels 0 to 3 at the middles of their columns, and the
  matcher, the tracker and the always-on centre at the split. Each
  regional gate (sdlclkp, test enable on ``scan_en``) sits at its tap.
- Below every gate and tap: clkbuf_16 drives, a clkinv_16 and a clkinv_8
  level, and the leaves (leaf gates of up to 8 flops, clusters of up to 16).
  The always-on leaf gates of more than 32 flops (the output unit's rows and
  the register bank) are kept whole on drives of their own at the centre
  tap. Delay cells below each gate pad the regions to one arrival.
- ``clk_cam`` rises from its pin and splits into two arms with a tap above
  each input unit.

Regions
-------

Measured on the release layout (run 017, commit 3d0cac4) at ss with 5% OCV
on the sign-off extraction, in ns. SRAM figures are estimates.

.. list-table::
   :header-rows: 1

   * - region
     - sinks
     - insertion
     - nominal spread
     - skew with OCV
     - enable setup ss / hold ff
   * - channel 0
     - 1578 + 2 SRAM
     - 5.020
     - 0.283
     - 0.712
     - 7.951 / 1.042
   * - channel 1
     - 1544 + 2 SRAM
     - 4.989
     - 0.215
     - 0.676
     - 7.251 / 1.281
   * - channel 2
     - 1544 + 2 SRAM
     - 4.961
     - 0.205
     - 0.692
     - 7.742 / 1.142
   * - channel 3
     - 1578 + 2 SRAM
     - 4.981
     - 0.211
     - 0.679
     - 8.084 / 1.002
   * - matcher
     - 3493
     - 4.962
     - 0.199
     - 0.664
     - 7.188 / 1.288
   * - tracker
     - 2572 + 1 SRAM
     - 4.951
     - 0.177
     - 0.652
     - 7.218 / 1.278
   * - centre, always-on
     - 1667
     - 5.115
     - 0.299
     - 0.712
     -
   * - ``clk_core``
     - 13976 + 9 SRAM
     - 5.115 (limit 3.6)
     - 0.374
     - 0.712 (limit 0.6)
     -
   * - ``clk_cam``
     - 702
     - 2.926 (limit 3.0)
     - 0.189
     - 0.407 (limit 0.5)
     -

A region's skew is its worst pair with any other sink of the clock. Both
``clk_core`` targets are missed. Channel 3's latest sink takes 0.50 ns to
the select, 1.87 ns of trunk, 0.30 ns of regional gate, 1.03 ns of padding,
1.03 ns of distribution and 0.25 ns of leaf. The padding follows the
centre's always-on part, whose leaf-gated flops sit two stages deeper and
spread by 0.30 ns. The run records give the budget per segment and the
attempts.

Rules for the top level
-----------------------

- ``test_mode`` changes only with the clocks stopped.
- ``clk_core`` and ``clk_cam`` need no phase relation; every crossing inside
  the block is synchronized and bounded to one core period.
- The hand-off SDC sets the port budgets against virtual copies of the
  clocks whose latency ``make handoff`` measures on the release layout; the
  integration notes give the figures.
- The block's Liberty views carry its own derates; do not derate it again.
