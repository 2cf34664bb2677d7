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

Measured on the release layout (run 019, commit 9a59e88) at ss with 5% OCV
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
     - 4.578
     - 0.184
     - 0.538
     - 8.454 / 0.884
   * - channel 1
     - 1544 + 2 SRAM
     - 4.584
     - 0.210
     - 0.544
     - 7.550 / 1.206
   * - channel 2
     - 1544 + 2 SRAM
     - 4.564
     - 0.233
     - 0.544
     - 8.010 / 1.047
   * - channel 3
     - 1578 + 2 SRAM
     - 4.562
     - 0.203
     - 0.517
     - 8.403 / 0.903
   * - matcher
     - 3493
     - 4.550
     - 0.202
     - 0.527
     - 7.582 / 1.197
   * - tracker
     - 2572 + 1 SRAM
     - 4.541
     - 0.173
     - 0.508
     - 7.672 / 1.157
   * - centre, always-on
     - 1667
     - 4.563
     - 0.194
     - 0.523
     - 
   * - ``clk_core``
     - 13976 + 9 SRAM
     - 4.584 (limit 3.6)
     - 0.252
     - 0.544 (limit 0.6)
     - 
   * - ``clk_cam``
     - 702
     - 2.925 (limit 3.0)
     - 0.184
     - 0.403 (limit 0.5)
     - 

A region's skew is its worst pair with any other sink of the clock. Skew is
met and ``clk_core`` insertion is not. Channel 3's latest sink takes
0.50 ns to the select, 1.84 ns of trunk, 0.37 ns of regional gate, 0.67 ns
of padding, 0.86 ns of distribution and 0.32 ns of leaf. The trunk's
clkinv_16 stages cost 0.37 ns/mm late on the extracted met3, against 0.3 in
the budget; the run records give the budget per segment and the attempts.

Rules for the top level
-----------------------

- ``test_mode`` changes only with the clocks stopped.
- ``clk_core`` and ``clk_cam`` need no phase relation; every crossing inside
  the block is synchronized and bounded to one core period.
- The hand-off SDC sets the port budgets against virtual copies of the
  clocks whose latency ``make handoff`` measures on the release layout; the
  integration notes give the figures.
- The block's Liberty views carry its own derates; do not derate it again.
