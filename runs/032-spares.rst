032 Spare cells on release 1.5's layout
=======================================

Release 1.6 puts spare gates into the base layers of release 1.5, so that
later fixes can be made in metal alone. The set is planned in the floorplan
notes (Spare cells). The stage is ``spare/spare_place.tcl`` on ECO 1's final
database, then ``flow/hold_route.tcl`` for the tie nets in a scratch session,
``scripts/def_splice.py`` and the flow's report and GDS steps
(``make spare-layout``). This run developed the stage in four trials on the
database of run 031 and signed it off whole once
(``make spare-signoff``, without ``--record``), from commit d7cc4d3.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - trial
     - change
     - result
   * - T1
     - Spares at the cluster centres, legalized with every other cell
       locked; tie nets routed with all other nets held as special nets.
     - The router stopped with DRT-0073: 255 spare pins had no access
       point, since held met1 signal wires crossed their cells.
   * - T2
     - A legalization round for each spare still under a met1 wire, with a
       blockage over its last place.
     - Did not converge: 635 spares under wires after the first round and
       174 after forty. The legalizer only tries the next site.
   * - T3
     - Own search, row by row from the cluster centre, for the nearest free
       sites with no met1 signal wire between the rails (0.38 um in from
       the row edges, 0.14 um round each wire).
     - Routed: 47 nets, no violation on a routed net, no antenna violation.
       The spares' distance to the trunk wires fell to 0.2 um at the
       closest, since the search walks up to 40 rows off the centre.
   * - T4
     - The trunk wires, grown by 5 um, block the search too.
     - 6.1 um at the closest. This is the stage as committed.

In T1 the routing session also showed two traps of the router. Blockages of
the trunks' spacing overlap the trunk wires that they surround, which the
router reports as shorts (436 shorts and 26 spacing errors between held trunk
shapes and the blockages), so the session counts only violations of a routed
net. Some held nets' special shapes are patches the DEF writer refuses
(ODB-0465), so they are dropped before the scratch DEF is written.

As built
--------

.. list-table::
   :header-rows: 1

   * - type
     - cell
     - count
     - longest distance from a register (um)
   * - inverter
     - inv_2
     - 188
     - 499
   * - NAND2
     - nand2_2
     - 94
     - 514
   * - NOR2
     - nor2_2
     - 94
     - 528
   * - AND-OR
     - a21oi_2
     - 47
     - 480
   * - OR-AND
     - o21ai_2
     - 47
     - 549
   * - MUX2
     - mux2_2
     - 47
     - 600
   * - XOR2
     - xor2_2
     - 47
     - 540
   * - tie
     - conb_1
     - 47
     - 531
   * - diode
     - diode_2
     - 94
     - 528

By region: channel 0, 1 and 3 five clusters each (75 cells), channel 2 four
(60), the matcher 14 (210), the tracker 10 (150) and the always-on centre 4
(60). The 705 cells take 4,410 um2. The sign-off counts 611 cells added, since
it leaves the diodes out with the physical cells.

Sign-off
--------

``signoff run signoff/godetia_cgp_spare.toml`` (40 minutes in all):

::

    PASS  equiv        6 of 6 items passed, 196 s
    PASS  frozen       6 of 6 items passed, 421 s
    PASS  drc          3 of 3 items passed, 2286 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL godetia_cgp-spare (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check passed but ``record``, which fails because the run was made
without ``--record`` and ``runs/signoff.csv`` had no rows for this
configuration yet. The release run records them (run 034). The own checks
passed but for the clock table, which misses the ``clk_core`` insertion as
before.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (run 031)
     - spare stage
   * - setup slack ss / tt / ff (ns)
     - +0.525 / +3.65 / +4.57
     - +0.524 / +3.65 / +4.57
   * - hold slack ss / tt / ff (ns)
     - +0.42 / +0.21 / +0.107
     - +0.42 / +0.21 / +0.107
   * - cell area (um2)
     - 744,388
     - 748,798
   * - utilization, routed
     - 49.2%
     - 49.2%
   * - wire length (mm)
     - 4,216
     - 4,225
   * - IR drop
     - 0.65% (10.4 mV)
     - 0.65% (10.4 mV)
   * - power (mW)
     - 73.04
     - 73.04
   * - idle ratio (own)
     - 12.5%
     - 12.5%
   * - clk_core insertion, skew (ns)
     - 4.422, 0.521
     - 4.422, 0.521
   * - clk_cam insertion, skew (ns)
     - 2.981, 0.406
     - 2.981, 0.406
   * - enable setup ss, hold ff (ns)
     - at least 7.42, 0.92
     - at least 7.42, 0.92

Frozen figures: cells added 611 (goal 705), removed, moved and resized 0,
nets rerouted 47 (goal 47). A comparison of the two DEFs' NETS sections
found 47 nets added and every other net's entry unchanged, so no clock net
was rerouted.

Checks of the project seen to fail
----------------------------------

- ``spare_plan.py --measure`` with a keep-off of 8 um exits 1 on the built
  layout (6.6 um for most types).
- ``def_splice.py`` exits 1 for a listed net that has no wiring in the
  scratch layout, and for one whose pins differ (a pin taken off in a copy).
- The routing session's count of violations on routed nets was not seen to
  fail. In T1 it let the 462 violations between held shapes and blockages
  pass, as intended, but no run had a violation on a routed net.

Timings: plan 7 s, placement 20 s, routing session 15 s, the flow's report
and GDS 1 minute.
