Clock plan
==========

Godetia-CGP has two functional clocks and a scan clock, each with its own
tree inside the block. The SoC supplies one pin load per clock and no tree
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
     - 13,976 flops, 9 SRAM clock pins
     - all core logic
   * - ``clk_cam``
     - south edge, centre
     - 62.5 MHz (16.0 ns)
     - 702 flops
     - the four FIFO write sides only; asynchronous to ``clk_core``
   * - ``scan_clk``
     - west edge
     - 25 MHz (40.0 ns)
     - both trees
     - scan shift; replaces both clocks when ``test_mode`` is 1

Structure
---------

- ``clk_core`` passes ``u_clk_core_mux`` at its pin and runs as a trunk of
  clkinv_16 pairs along the middle of the logic band on met3 and met4, with
  twice the width and spacing. The trunk is shared for 2.71 mm and then splits
  into a west and an east arm, so the two outer channel taps are equally deep.
- Seven taps: channels 0 to 3, the matcher and the tracker each behind a
  regional gate (sdlclkp, test enable on ``scan_en``), and an always-on tap at
  the centre for the register block, the output unit and the line-phase
  controller. Each regional gate is placed at its tap with the flop that
  launches its enable beside it, clocked from the same tap.
- Each channel tap also feeds the always-on leaves of its FIFO read side and
  synchronizers, so a stopped channel wakes on its first pixel.
- Leaf gates are copied per 16 flops, each copy driving its cluster through a
  clkbuf_16.
- Every tree is padded with delay cells at its top to the latest one.
- ``clk_cam`` passes ``u_clk_cam_mux`` and runs along the south side of the
  band, east and west, to a tap above each input unit.

Measured at ss (1.60 V, 100 C), 5% OCV, extracted
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - region
     - insertion (ns)
     - skew with OCV (ns)
     - enable setup / hold at ff (ns)
   * - channel 0
     - 5.51
     - 0.56
     - 8.20 / 0.98
   * - channel 1
     - 5.53
     - 0.58
     - 7.99 / 1.06
   * - channel 2
     - 5.53
     - 0.57
     - 7.94 / 1.06
   * - channel 3
     - 5.50
     - 0.55
     - 7.81 / 1.09
   * - matcher
     - 5.49
     - 0.58
     - 7.16 / 1.34
   * - tracker
     - 5.49
     - 0.53
     - 7.25 / 1.30
   * - centre, always on
     - 5.52
     - 0.56
     -
   * - ``clk_core``, every sink
     - 5.53 (limit 3.6)
     - 0.579 (limit 0.6)
     -
   * - ``clk_cam``
     - 3.28 (limit 3.0)
     - 0.422 (limit 0.5)
     -

Skew is the latest late-derated arrival less the earliest early-derated
arrival, SRAM clock pins included, with credit for the shared path. The
insertion delays miss their limits: the trunk costs 0.50 ns/mm after
extraction against the 0.22 ns/mm of the plan, and each region adds about
2.2 ns below its gate. For the top level this means the port budgets of the
interface notes count from a mean clock arrival of 5.13 ns (``clk_core``)
and 2.98 ns (``clk_cam``) after the pin at ss.

Rules for the top level
-----------------------

- ``test_mode`` changes only with the clocks stopped.
- ``clk_core`` and ``clk_cam`` need no phase relation; every crossing inside
  the block is synchronized and bounded to one core period.
- The block's Liberty views carry its own derates; do not derate it again.
