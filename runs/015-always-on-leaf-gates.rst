015 Always-on leaf gates kept whole
===================================

Run 014 met skew but drew 23.2% idle power, most of it in the leaf-gate
copies of the centre's always-on part and the pads in front of them. Run 015
(layout ``k5``) changes three things:

- A leaf gate that is not behind a regional gate and has more than 12 flops
  is no longer copied. A distribution of its own (drives beside the gate and
  a clkbuf_8 per cluster of up to 20 flops) runs behind it and stops with the
  gate.
- A distribution whose leaves one branch could take has no inverter levels:
  its drives take the leaves (the channels' always-on parts of 28 flops).
- The trunk stages are at most 1250 um apart (shared leg 906 um, arms
  1115 um), which the placement estimates put 0.16 ns earlier at channel 3
  than 1000 um, and the padding on the routed database aims at the mean
  arrival of the latest distribution rather than at the single latest leaf.
- The flow's own extraction sets the kit's cut resistances of each via layer
  before it extracts, as sign-off does.

.. list-table:: Own checks at ss with 5% OCV, flow extraction
   :header-rows: 1

   * - figure
     - run 014
     - run 015
   * - clk_core insertion
     - 4.83
     - 4.84
   * - clk_core skew with OCV
     - 0.534
     - 0.586
   * - clk_cam insertion and skew
     - 2.940, 0.410
     - 2.904, 0.370
   * - regional enables, worst setup at ss and hold at ff
     - 7.24, 0.94
     - 6.91, 0.96
   * - idle / workload standard cells
     - 7.21 / 31.10 mW, 23.2%
     - 5.38 / 28.50 mW, 18.9%
   * - idle, always-on distribution and padding
     - 2.30 and 1.63 mW
     - 1.82 and 0.61 mW

Segments of channel 3's latest sink: selection 0.51, trunk 1.86, gate 0.30,
padding 0.83, distribution 1.02, leaf 0.28 ns. The insertion delay stays
4.8 ns, and the padding of 0.8 ns that every channel takes comes from the
centre's always-on part, whose leaf-gated flops are now two stages deeper
and set the target.

This is the third structure that was tried after run 011, so the two
targets that still miss stay in ``signoff/pending`` with their best figures:

- ``clk_core`` insertion. Without padding the far channel's latest sink is at
  about 4.0 ns: 0.51 ns to select, 1.86 ns for 4.9 mm of trunk (0.38 ns/mm for
  clkinv_16 stages driving 0.21 to 0.26 pF of met3 each at ss, 1.60 V,
  100 C), 0.30 ns of regional gate and 1.3 ns to spread the clock over a
  column of 1.1 mm2 in four stages. Two of those stages cannot go: trials of
  three-stage distributions at placement (drives straight to branches, larger
  clusters, parallel drives) were 0.05 to 0.25 ns slower, because the drive
  then carries the whole column's wire.
- Idle power. The always-on distributions (1.8 mW), the registers that keep
  their clock with the cameras stopped (1.7 mW, a third of them in the
  line-phase controller and the cameras' write sides) and the trunk (0.7 mW)
  hold the ratio at 18.9%. Gating the trunk arms while their regions are
  closed is the remaining cause to take up; it changes the architecture and
  was not started.

At the flow's last report setup is +0.522 ns at ss and hold +0.107 ns at ff;
router DRC 0.
