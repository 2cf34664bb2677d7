011 Decomposition of the run 010 clock network
===============================================

Before changing the clock structure again we took the layout of run 010
(commit 6122749) apart stage by stage, on the sign-off command's own
extraction at ss (``parasitics/ss_100C_1v60.spef`` of the whole sign-off run,
rules ``rules.openrcx.sky130A.max.calibre``), with the derates taken off.
``scripts/clock_stages.tcl`` gives each driver's input slew, cell delay,
output slew, pin and wire load and the wire delay to its latest load, and
``scripts/def_wires.py`` the routed length per layer and the vias of its net
from the DEF. Times in ns, capacitance in pF, lengths in um.

Trunk stages
------------

.. list-table::
   :header-rows: 1

   * - driver
     - cell
     - slew in
     - cell delay
     - slew out
     - pins, pin load
     - wire load
     - wire delay
     - routed / Manhattan
     - met1 / met2 / met3 / met4
     - vias
   * - ``u_clk_core_mux``
     - mux2_4
     - 0.153
     - 0.616
     - 0.226
     - 1, 0.036
     - 0.001
     - 0.001
     - beside it
     -
     -
   * - shared leg, stage 1
     - clkinv_16
     - 0.226
     - 0.155
     - 0.176
     - 1, 0.036
     - 0.133
     - 0.142
     - 917 / 894
     - 633 / 18 / 255 / 11
     - 46
   * - shared leg, stage 2
     - clkinv_16
     - 0.329
     - 0.214
     - 0.188
     - 1, 0.036
     - 0.115
     - 0.133
     - 920 / 905
     - 652 / 8 / 247 / 12
     - 44
   * - shared leg, stage 3
     - clkinv_16
     - 0.331
     - 0.293
     - 0.274
     - 1, 0.036
     - 0.203
     - 0.099
     - 1061 / 906
     - 0 / 2 / 901 / 158
     - 138
   * - split (stage 4)
     - clkinv_16
     - 0.333
     - 0.428
     - 0.435
     - 5, 0.081
     - 0.317
     - 0.084
     - 1640 / 1251
     - 151 / 42 / 1087 / 359
     - 175
   * - west arm, stage 1
     - clkinv_16
     - 0.457
     - 0.326
     - 0.252
     - 1, 0.036
     - 0.140
     - 0.057
     - 753 / 629
     - 0 / 0 / 624 / 129
     - 99
   * - east arm, stage 1
     - clkinv_16
     - 0.462
     - 0.319
     - 0.238
     - 1, 0.036
     - 0.127
     - 0.052
     - 682 / 628
     - 2 / 1 / 618 / 61
     - 94

A clean stage of about 900 um costs 0.15 to 0.21 ns of cell delay, close to
the Liberty estimate. What made the trunk cost 0.50 ns/mm was:

- Layers. Two of the four shared-leg nets ran 630 to 650 um of their 920 um on
  met1, at 0.9 ohm/um, which gave 0.13 to 0.14 ns of wire delay per stage and
  let the slew grow from 0.18 to 0.33 ns on the way. The tap nets of both arms
  (those with a regional gate on them) also ran 440 to 490 um on met1. The
  router keeps a clock net to the clock layers only while no register or
  gate clock pin is on it, and the ECO stage routed again without the layer
  settings.
- Jogs. Where the trunk stayed on met3 it took 76 to 175 vias a stage and
  up to 360 um of met4. The double spacing did not fit between the grid's via
  stacks on any one met3 track, so the wire stepped between two tracks at
  every met4 strap, 13.8 um apart.
- The split. The last shared inverter drove both arms' first 1,115 um and the
  centre taps: 0.40 pF, 0.43 ns and a slew of 0.435 ns, which slowed the
  first inverter of each arm to 0.32 ns.
- Pairs. Every tap sat behind an even count of inverters, so the arms ended
  with inverters driving 1 to 5 um of wire (0.10 ns each).
- Root. The mux2_4 took 0.62 ns into the single load of the first inverter.

Below the regional gate
-----------------------

The path to a latest flop of channel 3 ran through the gate (0.29 ns), its
clkbuf_16 region driver (0.27), three tree levels of clkbuf_16 (about 0.3
each), a leaf-gate copy and the clkbuf_16 behind it (0.3 each): 2.2 ns in
six two-stage cells, before any padding.

Idle power
----------

The same layout with the idle and workload activity of run 010, at ss with
the extracted parasitics, grouped by ``scripts/power_ratio.py`` (mW):

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - idle internal
     - idle switching
     - idle leakage
     - idle total
   * - trunk (cells; switching is its wire and pins)
     - 32
     - 0.206
     - 0.822
     - 0.001
     - 1.029
   * - padding
     - 873
     - 0.245
     - 0.068
     - 0.006
     - 0.319
   * - always-on distribution (tap drivers and their trees)
     - 135
     - 0.616
     - 1.004
     - 0.001
     - 1.621
   * - root selects and regional gates
     - 8
     - 0.018
     - 0.016
     - 0.000
     - 0.034
   * - leaf gates
     - 440
     - 0.272
     - 0.000
     - 0.008
     - 0.280
   * - registers
     - 14,678
     - 1.408
     - 0.043
     - 0.221
     - 1.672
   * - gated distribution, other logic, fill
     - 502,606
     - 0.047
     - 0.207
     - 0.174
     - 0.428
   * - standard cells
     - 518,772
     - 2.812
     - 2.160
     - 0.411
     - 5.383

The workload figure is 27.76 mW, so the idle ratio is 19.4%. The trunk and
the always-on trees draw 2.65 mW of the 5.38, the registers that still see a
clock 1.67 mW, and leakage 0.41 mW. The padding draws only 0.32 mW idle,
since most of it stood below the regional gates.

What follows
------------

Each cause above is taken up in runs 012 and 013: single inverters with taps
of either polarity, each tap behind a cell of its own so that no gate sits on
a long trunk net, the layer settings in every routing step, default spacing,
arms that start with an inverter at the split, a root select of two NAND
stages, and a distribution of our own below each tap in place of the tree
builder's.
