027 Camera arms, trunk spacing and the padding rounds
=====================================================

Release 1.3 (run 026) missed both insertion targets of the own clock table:
``clk_cam`` 3.279 ns against 3.0 and ``clk_core`` 4.693 ns against 3.6. This
run takes up the causes that the run records give, on the placement of
run 026: worktrees at commit 1eaf898 with the flow changes below, seeded
with run 026's synthesis and placement (the placement came out identical,
checksum 2b90380417fdf6a3, since the thread count is pinned at 8), built
through the ECO to GDS. Each trial is judged with the own clock table on the
flow's extraction (``6_final_slow.spef`` and ``6_final_fast.spef``) at ss
with 5% OCV; trials T2 and T5 also on the sign-off extraction (``signoff
run --only slack``, which passed its 48 items on both).

Latest sinks of run 026
-----------------------

From the own clock table of run 026 (sign-off extraction, late arrival gained
at each driver's output, ns):

.. code-block:: text

   clk_cam, u_chan3.u_input.g_row[12].value_q[1]   3.279
     u_clk_cam_mux.u_func, u_cell                  +0.221 +0.377
     clk_trunk_cam_east_1 .. _4                    +0.380 +0.293 +0.273 +0.238
     u_chan3.u_input.u_cam_gate                    +0.481
     clk_drive_cam3_0                              +0.378
     leaf pad                                      +0.253
     row gate g_row[12]                            +0.384
   clk_core, u_chan0.u_edge.list_entry_q[126]      4.693
     u_clk_core_mux.u_func, u_cell                 +0.333 +0.172
     clk_trunk_shared_1 .. _3, west_1 .. _3        +0.226 +0.299 +0.393 +0.420 +0.349 +0.284
     u_gate_chan0                                  +0.389
     clk_drive_chan0_0, clk_mid_, clk_branch_      +0.394 +0.368 +0.278
     leaf pad                                      +0.431
     leaf gate u_list_gate copy 26                 +0.356

Both latest sinks sit behind a leaf pad. The padding targets of the rounds
(nominal middle of the latest distribution) came from padded distributions:

- At global routing the ``clk_cam`` target was 3.066 ns, set by the two
  ``clk_cam`` reset synchronizer flops (``camcentre``), which the tree's
  round had padded by 0.94 ns with two clkdlybuf4s25; the write sides stood
  at 2.90 to 3.01 ns unpadded.
- The ``clk_core`` target was 4.751 ns, set by the centre's whole gates
  (``centre_aon_whole``), padded at the tree by 0.70 ns with one clkbuf_2
  ahead of six clkbuf_16 drives; the latest unpadded region, channel 0,
  stood at 4.665 ns.

Changes
-------

- A. Camera arms. Each arm takes two clkinv_16 stages
  (``CLOCK_CAM_STAGE_LENGTH`` = 1300) in place of four of 650 um. The
  trunk model gives 0.36 ns/mm for stages of 1,250 um against 0.40 for
  650 um, and a stage's own delay is saved twice.
- A2. With the stages evenly spaced the inner taps fell on the last, true
  segment and took a clkbuf_8 tap; at the tree the inner write sides then
  stood at 2.78 ns against 2.59 for the outer ones (trial A1 below). The
  second inverter now stands 20 um beyond the inner tap
  (``CLOCK_CAM_INNER_LEAD``), so the inner tap takes the inverted first
  segment near its end through a clkinv_8: first segments of 1,629 and
  1,596 um, last segments of 961 and 991 um.
- B. Trunk spacing. Every trunk net gets a non-default rule of 0.6 um met3
  spacing (``CLOCK_TRUNK_SPACING``). The grid's via stacks sit on the rails
  under every met4 strap; their met3 shapes reach 0.165 um from the rail
  (``via3_4_1600_480`` and ``via4_5_1600_480`` in the DEF), and the met3
  tracks (pitch 0.68 um) lie 0.34 um off the rails, so a default wire on
  the tracks 1.02 um from a rail keeps 0.705 um from them and a 0.6 um
  spacing fits without a jog. By the same figures a double-width wire keeps
  only 0.555 um, which is why run 011's double width and spacing stepped
  between tracks.
- C. Region pads again at global routing. The global-route round takes the
  tree's region pads out (``remove_region_pads``: the pads' loads move to
  their input net by odb, since ``remove_buffers`` refused them with
  RSZ-0097) and pads every distribution anew against the latest one, now
  unpadded.
- D. At global routing a region pad is kept only while its distribution
  stays at or below the target (``CLOCK_REGION_PAD_OVER`` = 0); see T5.

Trials
------

.. list-table:: Own clock table on the flow's extraction, ss, 5% OCV
   :header-rows: 1

   * - trial
     - changes
     - ``clk_cam`` insertion, skew (ns)
     - ``clk_core`` insertion, skew (ns)
     - targets: tree, global route, ECO leaf (``clk_core`` / ``clk_cam``)
   * - run 026 (sign-off extraction)
     - none
     - 3.279, 0.469
     - 4.693, 0.549
     - 4.078 / 2.774, 4.751 / 3.066, 4.280 / 2.978
   * - A1 (stopped at global routing)
     - A, C; also with B
     - inner taps 0.18 ns late at the tree
     -
     - 4.078 / 2.795
   * - T1
     - A, A2, C
     - 2.982, 0.440
     - 4.548, 0.602 (missed)
     - 4.078 / 2.637, 4.599 / 2.881, 4.135 / 2.728
   * - T2
     - A, A2, B, C
     - 2.927, 0.408
     - 4.413, 0.556
     - 4.078 / 2.637, 4.453 / 2.835, 4.043 / 2.710
   * - T2 on the sign-off extraction
     -
     - 2.984, 0.425
     - 4.489, 0.567
     -
   * - T3
     - T2; ECO leaf target from the distributions without region pads,
       leaves more than 0.02 ns above it lose their pads, pads kept within
       0.02 ns
     - 2.902, 0.469
     - 4.372, 0.656 (missed)
     - ECO 3.972 / 2.651
   * - T4
     - T3 with 0.06 ns in place of 0.02
     - 2.905, 0.428
     - 4.371, 0.615 (missed)
     - ECO 3.972 / 2.651
   * - T5
     - T2; at global routing a region pad may not pass the target
       (``CLOCK_REGION_PAD_OVER`` = 0, against the tolerance of 0.04)
     - 2.937, 0.412
     - 4.358, 0.520
     - 4.078 / 2.637, 4.453 / 2.835, 4.032 / 2.710
   * - T5 on the sign-off extraction
     -
     - 2.981, 0.406
     - 4.419, 0.520
     -

The first global routing attempt of T1 and T2 stopped when
``remove_buffers`` refused the pads (RSZ-0097); the odb removal above
replaced it. Sign-off's slack group on T2: setup +0.527 ns, hold
+0.108 ns; on T5: +0.527 ns and +0.107 ns. DRC and the other checks ran
only in the release (run 028).

T2 meets ``clk_cam`` on both extractions and gives ``clk_core`` its best
figure yet. In T2 the regions that global routing had padded (channels 1
and 2, matcher, tracker, the always-on parts) ended with mean arrivals of
4.05 to 4.06 ns nominal, 0.06 to 0.09 ns above the unpadded leaves of
channels 0 and 3 (3.97 and 3.99 ns), since their pads had been kept up to
the tolerance, 0.04 ns, above the target and routing added to them. The
routed leaf target, the latest distribution's mean (4.043 ns), followed
them. T3 and T4 lowered that target to the distributions without region
pads instead, and the padded regions stayed above it: ``clk_core`` gained
0.04 ns of insertion and lost its skew target, with the earliest leaves
0.19 ns below the target where no pad cell was small enough to stay within
0.02 ns of it (T3). Both were dropped. T5 takes the cause at global
routing: a region pad there may not pass the target at all, so that the
padded regions end level with the unpadded ones. It gained 0.07 ns of
``clk_core`` insertion and 0.05 ns of skew over T2 on the sign-off
extraction; ``clk_cam`` moved by 3 ps. T5 (commit 3b99782, with the
changes of 66fa12c) goes to release 1.4.

Latest sinks of T5 on the sign-off extraction:

.. code-block:: text

   clk_cam, u_chan0.u_input.g_row[12].value_q[2]  2.981
     u_clk_cam_mux.u_func, u_cell                 +0.222 +0.376
     clk_trunk_cam_west_1, _2                     +0.480 +0.448
     u_chan0.u_input.u_cam_gate                   +0.523
     clk_drive_cam0_2                             +0.370
     leaf pad                                     +0.234
     row gate g_row[12], copy 1                   +0.327
   clk_core, u_chan2.u_edge.list_entry_q[98]      4.419
     u_clk_core_mux.u_func, u_cell                +0.333 +0.172
     clk_trunk_shared_1 .. _3, east_1, _2         +0.222 +0.287 +0.377 +0.394 +0.345
     clk_tap_chan2, u_gate_chan2                  +0.165 +0.300
     region pad                                   +0.275
     clk_drive_chan2_0, clk_mid_, clk_branch_     +0.460 +0.308 +0.299
     leaf gate u_list_gate copy 3                 +0.481

Against run 026, ``clk_cam`` lost 0.26 ns in the arms (1.184 to 0.928 ns)
and kept the gate, drive and row gate; ``clk_core``'s far channels lost
0.04 to 0.14 ns of trunk and 0.05 to 0.21 ns of padding (run 028 gives the
segments of each). The latest ``clk_cam``
sinks are now leaves of the outer write sides behind a leaf pad of 0.23 ns;
the outer write sides' unpadded leaves reach 2.900 and 2.920 ns.

Trunk stages
------------

``scripts/clock_stages.tcl`` on the sign-off extraction (ss, derates off;
wire capacitance of the stage's net, pF):

.. list-table::
   :header-rows: 1

   * - stage
     - run 026: delay, wire
     - T2: delay, wire
   * - ``u_clk_cam_mux.u_cell`` (nand2_8, riser of 420 um)
     - 0.325, 0.079
     - 0.321, 0.077
   * - camera arm, first stage
     - 0.319, 0.156 (650 um)
     - 0.394, 0.291 (1,596 um)
   * - camera arm, last stage
     - 0.210, 0.129 (650 um)
     - 0.326, 0.182 (991 um)
   * - write-side gate, channel 3 (input slew)
     - 0.408 (0.163)
     - 0.454 (0.255)
   * - ``clk_trunk_shared_2``, 901 um
     - 0.263, 0.184
     - 0.251, 0.171
   * - ``clk_trunk_shared_3``, 901 um and the split
     - 0.329, 0.224
     - 0.316, 0.204
   * - ``clk_trunk_west_1``, 742 um
     - 0.333, 0.186
     - 0.295, 0.148
   * - ``clk_trunk_east_1``, 742 um
     - 0.324, 0.173
     - 0.322, 0.191

The spacing took 4 to 20% off most trunk nets' capacitance (0.17 fF/um on
the shared leg instead of 0.20); ``clk_trunk_east_1`` came out higher. In the
routed DEF of release 1.4, which repeats T5 (run 028;
``scripts/def_wires.py``), every trunk net but the scan trunk's last runs on
met3 with 10 to 28 vias, so the spacing caused no jogs (run 011's took 76
to 175 vias a stage). ``clk_trunk_east_1_net`` took 174 um of met4 for its
757 um of span, against 9 um in run 026, which accounts for its higher
capacitance; ``clk_trunk_west_1_net``, with 158 um of met4 in run 026,
took 7 um. Trunk to channel 0 on the sign-off extraction: 1.972 ns in run 026, 1.853 in
T2; to channel 3 1.939 and 1.900.

Items not built
---------------

- Root select. ``u_clk_cam_mux.u_cell`` (nand2_8) drives the 420 um riser
  and both arms' first inverters, 0.15 pF, in 0.32 ns, with a 0.41 ns
  edge that slows those inverters. A clkinv_16 beside it would take the NAND
  to about 0.16 ns and give the first inverters a 0.2 ns edge (about 0.07 ns
  less in each), by the Liberty tables; it would itself take about 0.17 ns,
  and it inverts the clock, so each arm would need an odd stage count or an
  inverting outer tap, whose clkinv_8 costs 0.14 ns (``clk_tap_cam2``). The
  sum is no gain, so it was not built. ``clk_core``'s select already drives
  one near load (``clk_trunk_shared_1``, 0.14 ns). Of its 0.33 ns to
  ``u_func``'s output, 0.18 ns is the arrival at the NAND's input, the
  SDC's driving cell (buf_2) over the 156 um from the die edge to the core,
  with a 0.21 ns edge, and 0.15 ns the NAND (release 1.4, sign-off
  extraction); the camera pin, 19 um from the core, arrives after 0.09 ns.
- One drive per write side. The inner write-side gates, which drive one pad
  cell, take 0.31 ns against 0.45 ns with four drives, but the cell behind
  them costs 0.21 ns or more (``clk_pad_cam2``), and one clkbuf_16 for all
  of a write side's 40 to 48 leaves would carry about 0.45 pF and take
  about 0.6 ns by the tables. The four drives stay.
- Row gates. ``u_chan3.u_input.g_row[12]`` (sdlclkp_4) takes 0.37 ns with a
  0.16 ns input edge from a drive of ten loads, 0.006 pF of pins and
  0.017 pF of wire; the Liberty floor of the cell is 0.32 ns at 10 fF. The
  drives are within the leaf budget already.
- Paired trunk stages. A second clkinv_16 on ``clk_trunk_cam_east_2``'s
  input and output nets in the database of run 026 (placement's estimates,
  the router's timer, which combines the two drivers: the output edge fell from
  0.187 to 0.095 ns) made that stage 0.06 ns faster and the stage before it
  0.035 ns slower, 0.025 ns a stage in all. Six stages of ``clk_core`` would
  gain about 0.15 ns, against a net with two drivers that the router's
  repair refuses (run 018) and that sign-off's structure check would have to
  allow. Not pursued.
- Splitting the register bank's gate. With region pads redone at global
  routing the centre's whole gates no longer set the target; they stood
  below channel 0 unpadded (3.79 against 4.42 ns at global routing in T2).
