005 Clock tree trials on the placed layout
==========================================

Before the first routed run we tried the trunk and the trees below the taps
on the placed layout of the 12-edge netlist, judging each idea by the
placement's estimates at ss with 5% OCV. The figures are late arrivals in ns
unless marked nominal.

Trunk
-----

The first trunk put an inverter every 500 um and left ``u_clk_core_mux`` to
drive 450 um of wire. The mux alone then took 0.77 ns. Placing the first
inverter of the shared leg at the mux brought the mux to 0.48 ns. The pair
length then moved the far taps as follows (clkinv_16 unless noted):

.. list-table:: Arrival at the regional gates' clock pins
   :header-rows: 1

   * - pair length (um)
     - matcher tap
     - channel 0 tap
     - channel 3 tap
   * - 1000
     - 2.203
     - 3.080
     - 3.088
   * - 1300
     - 2.037
     - 2.915
     - 2.923
   * - 2000
     - 1.910
     - 2.805
     - 2.813
   * - 1000, clkinv_8
     - 2.634
     - 3.870
     - 3.878
   * - 1400, clkbuf_16
     - 2.719
     - 4.360
     - 4.361

At 2000 um the shared leg is a single wire of 2.7 mm from one inverter, so we
took 1300 um. The trunk then costs about 0.42 ns/mm nominal by the estimate
and 0.50 ns/mm after extraction, against the plan's 0.22 ns/mm. The double
width and spacing rule changed the estimate by less than 0.03 ns.

Trees below the taps
--------------------

With the stock tree settings each channel's tree was 10 levels deep and its
sinks spread from 4.9 to 6.4 ns nominal. Two causes showed in the clock paths:

- The tree builder kept its new buffers out of the channel regions, which
  they were not members of, and put them in the 20 um lanes between the
  columns. A leaf buffer at x = 4604 um drove a leaf gate at 3966 um. We now
  remove the regions before the tree is built; the channel spread fell to
  0.75 ns and the matcher's to 0.02 ns.
- Every leaf gate got its own tree of two more levels under it. Leaf gates
  are now copied for each cluster of flops, drive their cluster directly and
  are left off ``-clk_nets``. The channel trees then spread by 0.06 to 0.2 ns.

A regional gate driving its tree directly took 0.84 ns with 0.71 ns of slew,
so a clkbuf_16 now stands beside each gate. A leaf gate driving 32 flops gave
0.785 ns of slew at ss; a clkbuf_8 driver brought it to 0.46 ns and a
clkbuf_16 to 0.28 ns.

Outcome
-------

With these changes, padding at the tree and repair, the tree came to clk_core
insertion 5.18 ns and skew 0.605 ns, clk_cam 3.06 and 0.35 ns, at the
estimate. The insertion target of 3.6 ns is out of reach with this trunk: the
far taps are at 2.9 ns before their gate, and a region's gate, driver and
three levels take another 2 ns.
