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
     - 706 flops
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
  The trunk nets of both clocks keep 0.6 um of met3 spacing, so that no
  signal runs on their neighbouring tracks.
- Seven taps: channels 0 to 3 at the middles of their columns, and the
  matcher, the tracker and the always-on centre at the split. Each
  regional gate (sdlclkp, test enable on ``scan_en``) sits at its tap.
- Below every gate and tap: clkbuf_16 drives, a clkinv_16 and a clkinv_8
  level, and the leaves (leaf gates of up to 8 flops, clusters of up to 16).
  The always-on leaf gates of more than 32 flops (the output unit's rows and
  the register bank) are kept whole, stand within 250 um of the centre tap
  and hang on drives of their own there. Registers of the always-on parts that change only on an event (the
  line-phase controller's figures and line numbers, each FIFO's read
  pointer) sit on leaf gates too. Delay cells below each gate pad the
  regions to one arrival: at the tree on the placement's estimates, again
  from scratch at global routing against the latest unpadded region, and
  the early leaves once more on the routed layout.
- ``clk_cam`` rises from its pin and splits into two arms of two clkinv_16,
  whose last segments feed the outer taps, with a tap above each input unit.
  Each arm's second inverter stands just beyond its inner tap, which takes
  the first segment through a clkinv_8. Each FIFO write side has a gate at its tap (sdlclkp, open
  on the port's valid, while the FIFO's write side has work, and in reset),
  and clkbuf_16 drives of up to twelve leaves below it. Only the ``clk_cam``
  reset synchronizer hangs ahead of the gates, padded up to them.

Regions
-------

Measured on the release 1.6 layout (run 034, commit 68c660e) at ss with 5%
OCV on the sign-off extraction, in ns. SRAM figures are estimates. Neither
ECO reopened the tree: ECO 1 moved no insertion by more than 3 ps from
release 1.4 (run 028), and the spare cells and ECO 2 rerouted no clock net
and moved no insertion by more than 1 ps from release 1.5 (run 031).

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
     - 4.411
     - 0.216
     - 0.508
     - 7.419 / 1.184
   * - channel 1
     - 1544 + 2 SRAM
     - 4.396
     - 0.219
     - 0.520
     - 7.828 / 1.126
   * - channel 2
     - 1544 + 2 SRAM
     - 4.422
     - 0.207
     - 0.520
     - 8.429 / 0.917
   * - channel 3
     - 1578 + 2 SRAM
     - 4.412
     - 0.185
     - 0.511
     - 8.033 / 1.014
   * - matcher
     - 3493
     - 4.411
     - 0.231
     - 0.518
     - 7.757 / 1.105
   * - tracker
     - 2572 + 1 SRAM
     - 4.381
     - 0.177
     - 0.494
     - 7.764 / 1.101
   * - centre, always-on
     - 1667
     - 4.413
     - 0.232
     - 0.517
     - 
   * - ``clk_core``
     - 13976 + 9 SRAM
     - 4.422 (limit 3.6)
     - 0.244
     - 0.520 (limit 0.6)
     - 
   * - ``clk_cam``
     - 706
     - 2.981 (limit 3.0)
     - 0.184
     - 0.406 (limit 0.5)
     - 

A region's skew is its worst pair with any other sink of the clock. Both
skews and the ``clk_cam`` insertion target are met; the ``clk_core``
insertion target is not. The latest ``clk_core`` sink, in channel 2, takes
0.50 ns to the select, 1.63 ns of trunk, 0.17 ns of tap cell, 0.30 ns of
regional gate, 0.28 ns of padding, 1.07 ns of distribution and 0.48 ns of
leaf gate; the far channels' latest sinks take 1.84 and 1.90 ns of trunk
for 4.9 mm. The trunk's clkinv_16 stages cost 0.22 to 0.39 ns each on the
extracted met3, 0.37 to 0.39 ns/mm to the far taps, against 0.3 in the
budget, and the three levels below each gate 1.0 to 1.1 ns, against 1.0.
With one inverter a stage and four stages below each gate, this kit and
outline give about 4.4 ns: the select and the trunk to the far taps take
2.34 to 2.40 ns, and the gate, distribution and leaf of the far channels
1.68 to 1.74 ns, and balancing the regions adds 0.26 to 0.38 ns of
padding. The latest
``clk_cam`` sink, a storage row of channel 0, takes 0.60 ns to the select,
0.93 ns of trunk, 0.52 ns of write-side gate, 0.37 ns of drive, 0.23 ns of
leaf padding and 0.33 ns of row gate; the run records give the budget per
segment and the attempts.

Rules for the top level
-----------------------

- ``test_mode`` changes only with the clocks stopped.
- ``clk_core`` and ``clk_cam`` need no phase relation; every crossing inside
  the block is synchronized and bounded to one core period.
- The hand-off SDC sets the port budgets against virtual copies of the
  clocks whose latency ``make handoff`` measures on the release layout; the
  integration notes give the figures.
- The block's Liberty views carry its own derates; do not derate it again.
