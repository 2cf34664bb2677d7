014 Balanced trunk: shared to the middle, one arm each way
==========================================================

Runs 012 and 013 showed that a straight trunk loses the skew target to the
derates: the channels at either end part at the root. The trunk is shared
again from the west pin to the middle of the strip and splits there into a
west and an east arm, as in run 010, but with run 013's single inverters,
tap cells and layers. The shared run's last segment ends at the split
without an inverter, and each arm starts with an inverter there, so the
split net carries none of the arms' wire (run 011's split drove 0.40 pF).
The centre taps hang on the split net (layout ``k3``).

.. list-table:: Own clock table at ss with 5% OCV, flow extraction
   :header-rows: 1

   * - figure
     - run 013
     - run 014
   * - trunk to channel 3 (late)
     - 1.85
     - 2.03
   * - clk_core insertion
     - 4.79
     - 4.83
   * - clk_core skew with OCV
     - 0.629
     - 0.534
   * - clk_cam insertion and skew
     - 3.008, 0.440
     - 2.940, 0.410
   * - regional enables, worst setup at ss and hold at ff
     - 5.97, 0.99
     - 7.24, 0.94

The arms cost two more inverters to channel 3 (eight against six), 0.18 ns,
and bring skew within its limit, since channel 0 and channel 3 now share the
trunk to the split. The padding on the routed database then raised every
leaf to the single latest leaf net of the clock (4.46 ns nominal), which put
0.43 to 0.63 ns of padding on the channels' latest sinks. Setup +0.552 ns,
hold +0.108 ns at ff, router DRC 0.

Idle power rose: 7.21 of 31.10 mW, 23.2% (run 013: 22.6%, run 010: 19.4%),
in the own power ratio on the flow's extraction. The groups show why:

.. list-table:: Idle power by group, mW
   :header-rows: 1

   * - group
     - run 010
     - run 014
   * - trunk, cells and wire
     - 1.03
     - 0.73
   * - padding
     - 0.32
     - 1.63
   * - always-on distribution
     - 1.62
     - 2.30
   * - leaf gates
     - 0.28
     - 0.40
   * - registers
     - 1.67
     - 1.67

The shorter trunk saves 0.3 mW, but the centre's always-on part now ends in
168 leaf-gate copies of up to 12 flops each, the output unit's and register
block's gates, and every copy's clock pin, the 544 leaf pads in front of them
and the distribution that reaches them toggle with the cameras stopped
(1.2 mW in the centre distribution, 1.1 mW in those pads). Run 015 keeps the
always-on leaf gates whole and builds the fan-out behind them.
