012 Our own clock network on a straight trunk
=============================================

The first attempt after the decomposition of run 011 changed the structure
at each cause that run showed, on the 12-edge netlist with the NAND root
selects (layout folder ``k1``):

- a straight trunk of single clkinv_16 from the west pin to the far channel,
  about 990 um apart, with the first one beside the root select;
- taps of either polarity, an inverter at a tap on an inverted segment;
- below each regional gate and each always-on tap a distribution of our own
  (``clock_trunk.tcl``): a clkbuf_16 at the gate, a level of clkinv_16 at the
  quadrants' middles, a level of clkinv_8 and the leaves, where each leaf
  gate copy of up to 12 flops drives its flops directly and other flops get
  one clkbuf_8 for each cluster of up to 20 within 120 um; the tree builder
  only keeps this network (``-keep_tree``);
- padding ahead of each distribution's drives, so that a gated region's
  padding stops with the region.

Figures at ss with 5% OCV on the flow's extraction with the sign-off rules
(own clock table on ``6_final``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 010
     - run 012
   * - selection (port to root select output)
     - 0.60
     - 0.51
   * - trunk to channel 3
     - 2.66
     - 2.18
   * - below the gate, channel 3 (distribution and leaf)
     - 1.67
     - 1.34
   * - clk_core insertion
     - 5.53
     - 5.09
   * - clk_core skew with OCV
     - 0.579
     - 1.147
   * - clk_cam insertion and skew
     - 3.28, 0.422
     - 2.99, 0.412

Two things failed. The tap segments still ran on met1 (642 um over the trunk,
611 um of it on the segment that carries channel 1's gate): the router keeps
a clock net to met3 and met4 only while no gate or register clock pin is on
it. And skew rose to 1.15 ns: on a straight trunk channel 0 and channel 3
part at the root, so the derates act on their whole latency, and channel 0
was padded by 2.4 ns to meet channel 3. Setup +0.335 ns and hold +0.101 ns at
the flow's last report; router DRC 0.
