013 Trunk segments kept on the clock layers
===========================================

Run 012's trunk still took long detours on met1. Every tap now hangs on the
trunk through a cell of its own (``clk_tap_TAP``, a clkbuf_8 on a true
segment or a clkinv_8 on an inverted one), so that no regional gate's clock
pin sits on a long trunk net and the router keeps those nets to met3 and
met4. Only the last segment, which ends at its tap, feeds the far gate
directly. The ECO stage now sets the same routing layers as global routing
before it routes again, and the trunk keeps the default width and spacing,
since a stage's delay is mostly its inverter driving the wire's capacitance,
which the double width raised from about 0.22 to 0.27 fF/um (layout ``k2``).

.. list-table:: Trunk nets in the routed layout
   :header-rows: 1

   * - run
     - trunk nets
     - routed
     - on met1
     - on met2
     - vias
   * - 012
     - 14
     - 10,511 um
     - 642 um
     - 65 um
     - 460
   * - 013
     - 14
     - 10,509 um
     - 39 um
     - 29 um
     - 144

The six trunk stages to channel 3 took 0.23 to 0.36 ns each, 1.75 ns in all
against 2.07 ns in run 012 (extracted, nominal). In the own clock table:
trunk to channel 3 1.85 ns late, clk_core insertion 4.79 ns, skew 0.629 ns,
clk_cam 3.008 and 0.440 ns. Skew is still over its limit for the reason of
run 012, and clk_cam now misses its insertion by 8 ps.
