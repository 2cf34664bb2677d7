018 Distribution below the taps, and the trunk's limit
======================================================

Run 017 ended with ``clk_core`` at 5.115 ns of insertion and 0.712 ns of
skew. This run takes its latest paths apart, tries five distributions at the
clock tree on run 017's own placement (worktrees seeded with its synthesis
and placement, so that only the clock stage and what follows changed), and
routes two of them. Each trial's figures are from the flow's logs and
reports; the routed ones from the own clock table and power ratio on the
flow's extraction (``6_final_slow.spef`` and ``6_final_fast.spef``).

Run 017's latest paths
----------------------

From the own clock table of run 017 (sign-off extraction, ss, 5% OCV, late
arrivals in ns at each driver's output):

.. list-table::
   :header-rows: 1

   * - step
     - centre, latest sink (``u_regs.ray_wdata_q[8]``)
     - channel 3, latest sink (its ray table's clock pin)
   * - root select
     - 0.504
     - 0.504
   * - trunk to the tap
     - 1.362, then the centre tap cell 1.593
     - 2.378
   * - regional gate
     - none (always-on)
     - 2.676
   * - padding ahead of the drives
     - 1.834
     - 3.204
   * - clkbuf_16 drive at the tap
     - 2.469 (0.35 pF, 0.63 ns)
     - 3.666
   * - clkinv_16 mid level
     - 3.131 (0.49 pF over 1.2 mm, 0.66 ns)
     - 3.992
   * - clkinv_8 branch
     - 3.547
     - 4.237
   * - leaf gate, kept whole
     - 4.193 (``u_regs.u_gate_bank``)
     -
   * - clkbuf_16 behind the gate
     - 4.723
     -
   * - leaf padding
     -
     - 4.737
   * - cluster buffer to the pin
     - 5.114
     - 4.980

The centre's always-on part spread over 2.5 mm (x = 1,133 to 3,621 um): the
output unit's 16 row gates kept whole (1,037 flops), ``cgp_phase``
(217 flops), the register block (403) and four reset-synchronizer flops that
the placer had put beside their pins 1.7 mm west of the centre tap. Its flops
behind whole gates stood two stages deeper than its other flops, so the
others got 120 leaf pads, and every region was padded up to the centre's
latest sink. Without padding, channel 3's latest sink would arrive at
3.90 ns.

The trunk stages of run 017 (sign-off extraction, derates off,
``scripts/clock_stages.tcl``): the shared leg's three clkinv_16 took 0.19 to
0.30 ns into 0.18 to 0.27 pF over about 900 um each; each arm's first two
inverters took 0.34 to 0.35 ns into 0.25 to 0.29 pF over 1,115 um, and its
third, at the far tap, 0.13 ns into 5 um. All trunk nets ran on met3
(``scripts/def_wires.py``: 1,111 to 1,198 um routed against 1,114 to
1,127 um of span, 9 to 16 vias). Of the arm's 0.25 pF, 0.12 pF is coupling
to neighbouring signal wires; the shared leg's first net carries 0.14 pF, of
which 0.04 pF is coupling.

What a clkinv_16 trunk can reach
--------------------------------

``scripts/trunk_model.py`` gives a repeated clkinv_16 stage at ss from the
Liberty tables, with its input slew settled:

.. list-table::
   :header-rows: 1

   * - wire
     - 650 um
     - 900 um
     - 1,115 um
     - 1,250 um
   * - 0.155 fF/um (the shared leg as extracted)
     - 0.326 ns/mm
     - 0.293
     - 0.278
     - 0.273
   * - 0.22 fF/um (the arms as extracted)
     - 0.405 ns/mm
     - 0.375
     - 0.363
     - 0.358

Shorter stages cost more per millimetre, not less: the stage's delay is
almost all its drive into the wire, about 1.4 ns/pF. The 4.93 mm from the
root to channel 3's tap therefore takes at least 1.35 to 1.8 ns, against the
plan's 1.05 ns (0.22 ns/mm) and the budget's 1.45 ns. Two inverters side by
side on one net would halve the drive's share (0.19 to 0.25 ns/mm in the same
model), but the router's repair refuses a net with two drivers (trial G
below), so each stage stays one clkinv_16.

Trials at the clock tree
------------------------

Each on run 017's placement, with the placement's parasitics. The target is
the padding step's: the nominal middle of the latest distribution, which
every distribution is padded up to.

.. list-table::
   :header-rows: 1

   * - trial
     - change against run 017
     - ``clk_core`` target
     - decision
   * - run 017
     - none
     - 4.167 ns; centre unpadded 3.91
     -
   * - A
     - inverter drives and one clkinv_8 branch level, four loads a drive
     - 4.878; channels 4.43 to 4.78 unpadded
     - dropped: inverters at the tap drive the long wires to the branches
       slowly
   * - B
     - A with two loads a drive
     - 6.517
     - dropped: the regional gate then drives seven inverter inputs
   * - C
     - run 017's levels; whole gates on buffer drives of their own at the
       tap; sinks beyond the inner channel taps to the nearest channel tap
     - 4.167; centre unpadded 3.39
     - kept
   * - D
     - C, two loads a drive, arm inverters evenly spaced
     - 4.081; matcher unpadded 3.62 (3.76 in run 017)
     - kept, committed as 067c660
   * - E
     - D with one clkbuf_16 level in place of the two inverter levels
     - 4.323
     - dropped
   * - F
     - D with two clkinv_16 side by side in each trunk stage
     - 3.872; channels 0.2 ns earlier
     - not routable (G)
   * - G
     - F with the fix of D below
     - 3.873
     - global routing stopped: the router's repair_design refuses a net
       with two drivers (RSZ-9360)

Trial D routed
--------------

D went on through routing, the ECO and the GDS. Own clock table on the
flow's extraction: ``clk_core`` insertion 5.102 ns, skew 0.799 ns; the
regions at 4.85 to 4.90 ns after 0.74 to 1.43 ns of padding. The centre's
latest sink again sat behind the register bank's whole gate, which now drove
27 clkbuf_16 drives (two loads each, like the regions') through 0.19 pF:
0.90 ns in the gate, 1.76 ns of leaf in all. Idle power rose from 19.2% to
19.6% (6.28 of 32.00 mW): the always-on parts had more drives, each
toggling with the cameras stopped.

Fixes, in the working tree after 067c660: behind a whole gate each drive
takes eight clusters (``CLOCK_LEAF_DRIVE_SINKS``), a buffer drive at the tap
takes four whole gates (``CLOCK_WHOLE_GATE_DRIVE_SINKS``), and the always-on
parts and the camera clock, which are padded up to the regions anyway, keep
eight loads a drive (``CLOCK_ALWAYS_ON_DRIVE_SINKS``). That layout is
trial H.

Trials H and I routed
---------------------

Both went through routing, the ECO and the GDS on run 017's placement. Own
clock table and power ratio on the flow's extraction, ss with 5% OCV:

.. list-table::
   :header-rows: 1

   * - layout
     - ``clk_core`` insertion
     - skew with OCV
     - ``clk_cam`` insertion, skew
     - idle / full
     - routed setup / hold (flow)
   * - run 017 (sign-off extraction)
     - 5.115 (centre)
     - 0.712
     - 2.926, 0.407
     - 5.99 / 31.20 mW = 19.2%
     - +0.60 / +0.10 (sign-off)
   * - D
     - 5.102 (centre)
     - 0.799
     - 2.902, 0.415
     - 6.28 / 32.00 mW = 19.6%
     - not measured
   * - H: D with the fixes above
     - 4.672 (centre)
     - 0.690
     - 2.898, 0.412
     - 6.03 / 31.40 mW = 19.2%
     - +0.97 before the ECO
   * - I: H with the whole gates as a distribution of their own
     - 4.532 (channel 1)
     - 0.535
     - 2.896, 0.403
     - 6.07 / 31.80 mW = 19.1%
     - +0.445 / +0.118

In H the centre's whole gates still shared the centre's padding ahead of its
drives, so the flops behind them, one stage deeper, spread the centre by
0.36 ns and every region was padded up to its latest sink. In I the whole
gates of the centre tap form ``centre_aon_whole``, padded on its own
(3.50 ns unpadded at the tree against 3.21 for the rest of the centre), and
every region ends within 4.500 to 4.532 ns, with a nominal spread of
0.246 ns over the clock. Skew is met; insertion is not.

Segments of the latest sinks in I (ns, late):

.. list-table::
   :header-rows: 1

   * - region
     - selection
     - trunk
     - tap cell
     - gate
     - padding
     - distribution
     - leaf
   * - channel 0
     - 0.508
     - 1.732
     - 0
     - 0.391
     - 0.483
     - 1.090
     - 0.323
   * - channel 3
     - 0.508
     - 1.775
     - 0
     - 0.364
     - 0.674
     - 0.851
     - 0.329
   * - matcher
     - 0.508
     - 0.855
     - 0.237
     - 0.377
     - 0.926
     - 1.248
     - 0.350
   * - centre
     - 0.508
     - 0.855
     - 0.237
     -
     - 1.254
     - 0.818
     - 0.853

Without padding the latest outer-channel sink would arrive at about
4.05 ns: the selection, 1.73 to 1.78 ns of trunk, the gate and 1.2 to
1.4 ns of distribution and leaf. The padding that balances the regions and
the leaves adds 0.5 ns on top. The trunk is what keeps ``clk_core`` over
3.6 ns (see the model above).

Idle power by function in H (mW at ss; the flow's extraction): the centre's
always-on network 1.34, the camera clock network 1.05 (``clk_cam`` keeps
running while the cameras send nothing), the input units on both clocks
0.98, ``cgp_phase`` 0.63 (of which its 96 cycle-figure flops, which no leaf
gate holds, 0.25), the channels' always-on networks 0.63, the ``clk_core``
trunk and select 0.44, the rest 0.54. The trunk's arms carry 0.26 mW: gating
them while their regions are closed would take the ratio from 19.2% to
about 18.4%, so that architecture change cannot close the target and was
not made.

Decision: I is the closing structure; run 019 builds it from a clean clone.
