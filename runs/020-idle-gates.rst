020 Idle power: write-side gates and event-register gates
=========================================================

Run 019 met every target but two: ``clk_core`` insertion (4.584 ns against
3.6) and the idle power ratio (19.4% against 15%). This run attacks the
ratio at its cause and builds four layouts of the new RTL to GDS in the
working tree. Each trial's figures come from the own clock table and power
ratio on the flow's extraction (``6_final_slow.spef`` and
``6_final_fast.spef``), at ss with 5% OCV.

Cause
-----

Run 019's idle figure (6.07 mW at ss) by cell, from the own power ratio's
cell listing:

.. list-table::
   :header-rows: 1

   * - part, with the cameras stopped
     - mW
   * - camera clock below the trunk: tap cells, drives, levels, clusters, padding
     - 0.77
   * - camera clock sinks: 124 ungated flops of the four write sides and the clock pins of 234 row-gate copies
     - 0.59
   * - camera trunk and root select
     - 0.26
   * - ``cgp_phase``: 96 cycle-figure flops and 64 more that change only on an event
     - 0.44
   * - read pointers, 40 flops on the channels' always-on leaves
     - 0.13
   * - the rest: ``clk_core`` trunk, always-on networks, other leaf-gate pins, leakage
     - 3.88

The write sides run on ``clk_cam`` all the time, though with the cameras
stopped they have nothing to do, and ``cgp_phase`` clocks registers on
every cycle that change a few times per line.

Fix
---

- RTL (commit df43c89): a gate for each write side at its ``clk_cam`` tap,
  open on the port's valid, while a pixel or a pointer update is pending,
  and while reset is held. Leaf gates for the event registers of
  ``cgp_phase`` and for the read pointers. Gates in front of reset flops
  are open while reset is held: without that, the ``regs`` run's power-on
  check read ``LINE_NUMBER`` 0000000e and ``MAX_LINE_CYCLES`` 0000000f
  after reset, because a flop behind a closed gate never saw the reset in
  simulation. The changed plan was reviewed (design review, idle clock
  gates).
- Layout (commit e7a904f): see the trials below.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - idle / full (mW)
     - ``clk_core`` insertion, skew
     - ``clk_cam`` insertion, skew
   * - run 019
     - no write-side gates
     - 6.07 / 31.30 = 19.4%
     - 4.584, 0.544
     - 2.925, 0.403
   * - A
     - gate at each ``clk_cam`` tap, one clkinv_16 drive and clkinv_8
       branches below it; the always-on whole gates moved to the centre tap
     - 3.63 / 30.40 = 12.0%
     - 4.794, 0.619
     - 3.288, 0.460
   * - B
     - whole gates back where they were placed; camera arms end at the outer
       taps; drives of eight leaves, no inverter level
     - not measured
     - 4.518, 0.519
     - 3.409, 0.468
   * - C
     - drives of 24 leaves
     - 4.01 / 30.10 = 13.3%
     - 4.470, 0.546
     - 3.183, 0.492
   * - D
     - drives of 12 leaves; camera leaves padded against the global routes
     - 3.83 / 30.20 = 12.7%
     - 4.481, 0.522
     - 3.195, 0.465

The ratio passes in every trial. Trial A's move of the whole gates saved
0.4 mW but put 1.0 ns into the gate of the register bank, whose 301 flops
then hung on long wires behind it, and ``clk_core`` lost its skew target,
so B took it back. Trial A's camera arms ended with an unused fourth
inverter, and the outer taps took the clock through a tap inverter; from B
on each arm's last segment feeds its outer tap.

Camera clock
------------

The gate costs the camera clock more than the inverter level that it
replaced. Trial D's latest unpadded sink, a storage row of channel 3
(late arrivals gained, ns):

.. code-block:: text

   u_clk_cam_mux.u_func/Y                        +0.203
   u_clk_cam_mux.u_cell/Y                        +0.370
   clk_trunk_cam_east_1 .. _4/Y                  +0.277 +0.326 +0.186 +0.305
   u_chan3.u_input.u_cam_gate.u_cell/GCLK        +0.475
   clk_drive_cam3_2/X                            +0.395
   u_chan3.u_input.g_row[7].u_gate.u_cell/GCLK   +0.501
                                                 3.039

With four drives on it the gate takes 0.47 ns, against 0.29 ns with one
load (trial C, channel 1) and 0.61 ns with eight (trial B). Padding then
lifts the inner channels and the early leaves to the latest distribution's
middle and overshoots it: in trial D the padded sinks reach 3.195 ns,
0.16 ns above the latest unpadded one (0.19 ns in trial C, where the
camera leaves were padded against the placement's estimates). The inner
channels need about 0.45 ns of padding, or the skew target of 0.5 ns is
lost. So the camera clock misses its 3.0 ns by 0.2 ns with the gates, where
it met it without them; the floor that the structure leaves, without any
padding, is 3.04 ns.

We keep trial D for the release: it meets the ratio with the widest margin
after A, and both skews with margin. What failed or was not tried: one
drive for each write side (0.18 ns less in the gate, more in the drive), and
a padding target below the latest middle for the camera clock.
