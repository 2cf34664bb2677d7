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

- Each clock passes a root select of two NAND stages at its pin. The core
  stands 10 um from the west edge, so ``clk_core`` reaches its select over
  10 um of wire.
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
  and hang on drives of their own there. Delay cells below each gate pad
  the regions to one arrival: at the tree, again at global routing against
  the latest unpadded region, and the early leaves on the routed layout,
  where the camera clock's region pads are chosen again.
- ``clk_cam`` rises from its pin and splits into two arms of two clkinv_16,
  whose last segments feed the outer taps, with a tap above each input unit.
  Each arm's second inverter stands just beyond its inner tap, which takes
  the first segment through a clkinv_8. Each FIFO write side has a gate at
  its tap (sdlclkp, open on the port's valid, while the FIFO's write side
  has work, and in reset), and clkbuf_16 drives of up to twelve leaves below
  it. Only the ``clk_cam`` reset synchronizer hangs ahead of the gates,
  padded up to them.
- No spare cell is a flop or sits on a clock net, and every spare keeps at
  least 5 um from the trunks' wires.

Budget
------

The budget of the latest sinks is built from the segments that the routed
layouts took, at ss with 5% OCV on the sign-off extraction (runs 018, 027,
034 and 035), not from the Liberty tables. The trunk costs 0.37 to 0.40
ns/mm on met3, since a clkinv_16 stage's delay is almost all its drive into
the wire, and the three levels below a gate take 1.03 to 1.12 ns.

=================================================  ======================  =====================
segment (ns)                                       ``clk_core``, far tap   ``clk_cam``, write side
=================================================  ======================  =====================
selection, pin to the root select's output         0.38                    0.59
trunk, 4.9 mm and 2.6 mm                           1.85                    0.93
regional or write-side gate                        0.38                    0.52
padding                                            0.27                    0.20
distribution                                       1.10                    0.38
leaf                                               0.30                    0.33
insertion                                          4.28 (limit 3.6)        2.95 (limit 3.0)
=================================================  ======================  =====================

The core's offset saves 0.13 ns of selection against release 1.6. One
trunk stage per arm at the split and paired trunk stages were tried once
and dropped (run 035), and one level fewer below the gates (run 018) and
capped padding targets (run 027) had been tried before. With one clkinv_16
a stage and four stages below each gate, this kit and outline give about
4.3 ns for ``clk_core``.

Regions
-------

Measured on the release 2.2 layout (run 041, commit 1676d95) at ss with 5%
OCV on the sign-off extraction, in ns. SRAM figures are estimates.

=================  ==============  =================  ==============  =================  =========================
region             sinks           insertion          nominal spread  skew with OCV      enable setup ss / hold ff
=================  ==============  =================  ==============  =================  =========================
channel 0          1580 + 2 SRAM   4.284              0.180           0.518              8.684 / 0.821
channel 1          1546 + 2 SRAM   4.274              0.202           0.523              8.020 / 1.048
channel 2          1546 + 2 SRAM   4.278              0.199           0.517              8.333 / 0.929
channel 3          1580 + 2 SRAM   4.303              0.193           0.537              8.575 / 0.855
matcher            3494            4.318              0.222           0.524              7.790 / 1.098
tracker            2572 + 1 SRAM   4.307              0.226           0.512              7.815 / 1.086
centre, always-on  1668            4.287              0.245           0.537
``clk_core``       13986 + 9 SRAM  4.318 (limit 3.6)  0.276           0.537 (limit 0.6)
``clk_cam``        706             2.975 (limit 3.0)  0.229           0.438 (limit 0.5)
=================  ==============  =================  ==============  =================  =========================

A region's skew is its worst pair with any other sink of the clock. Both
skews and the ``clk_cam`` insertion target are met; the ``clk_core``
insertion target is not. The latest ``clk_core`` sink, in the matcher,
takes 0.38 ns to the select, 0.88 ns of trunk, 0.31 ns of tap cell, 0.39 ns
of gate, 0.73 ns of padding, 1.39 ns of distribution and 0.25 ns of leaf;
channel 3's takes 1.89 ns of trunk, 0.38 ns of gate, 0.23 ns of padding,
1.14 ns of distribution and 0.29 ns of leaf. The routed ECO chooses the
region pads of both clocks again on the extracted layout. Without that for
``clk_core``, three region pads chosen at global routing put the register
bank 0.16 ns above the far channels and the skew at 0.627 ns (run 038).

Revision 5's first layout (run 040) placed its cells spread over the whole
band, and its trunk to channel 0 took 2.11 ns and its ``clk_cam`` leaves
0.39 ns, so ``clk_cam`` came to 3.064 ns, over its target, and ``clk_core``
to 4.530 ns. Global placement has been timing-driven only since run 041
(the flow notes, Placement).

In shift mode ``scan_clk`` reaches the core and the write sides through the
same port buffer, and the shift port skew is 0.16 and 0.21 ns (runs 039 and
041). In run 041 the placer left that buffer 440 um north of the pin and of
the core root select, which made ``scan_clk`` 1.08 ns later than in run 039
(integration notes, Clocks and timing); the tree step does not move it.

Rules for the top level
-----------------------

- ``test_mode`` changes only with the clocks stopped.
- ``clk_core`` and ``clk_cam`` need no phase relation; every crossing inside
  the block is synchronized and bounded to one core period.
- The hand-off SDC sets the port budgets against virtual copies of the
  clocks whose latency ``make handoff`` measures on the release layout; the
  integration notes give the figures.
- The block's Liberty views carry its own derates; do not derate it again.
