036 Release 2.0: one clean run from commit 11f8df1
==================================================

A fresh clone of commit 11f8df1, with an empty build folder and the locked
limits copied in, ran ``make signoff`` once, in 54 minutes: synthesis, the
layout flow to GDS with the spare cells placed by the base flow, the whole
sign-off in both modes at all three corners with ``--record``, and the own
checks, while both new-line mutant scripts ran beside them. ``make
handoff`` and ``make pictures`` followed in the same clone. The commits
after 11f8df1 change records and documents only.

Results
-------

::

    SIGNOFF PASS godetia_cgp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OWN CHECKS FAIL: clock-table
    counter clear mutants: 39 of 39 killed, 0 survived, 0 not built
    threshold and ID mutants: 116 of 116 killed, 0 survived, 0 not built
    spare_access: all 1833 spare pins reached with every other net held

The own clock table misses the ``clk_core`` insertion delay alone
(4.364 ns against 3.6); every other own check passes, among them the scan
unload after reset (``EDGE_THRESHOLD`` unloads 0x030, 1,891 flops compared
with their reset levels). make exits 2 because of the clock table. The
excerpt of the log is in ``036-signoff-report.txt``, and the figures are in
``runs/signoff.csv``. The final DEF's sha256 starts de709367fa2b223d, as in
the development run of the same commit's flow.

CI (``.ci/run`` with an empty HOME) passed on a fresh clone of 11f8df1 in
8 minutes, beside the end of this run, and again on a fresh clone of
c507275, the commit that records this run and updates the documents, in
8 minutes.

Spare cells in the base flow
----------------------------

The 705 spare cells of the floorplan notes (Spare cells) are placed before
detailed placement: 47 clusters planned on the globally placed design with
release 1.6's counts by region, each cell on the free site nearest its
cluster's centre, off the trunk rows and with a site free on either side,
fixed and dont-touch after legalization. From global routing to the end of
the routed ECO, met1 is blocked over every spare between its rails, met3
and met4 are blocked 5 um round it, and the tie nets are special nets that
the router leaves alone. After the ECO the blockages go and the 47 tie nets
are routed with every other net held, then spliced into the layout.

The stage was built twice on the centred core before the merge. With met1
blockages alone the access check reached every pin, but a shared clk_core
trunk segment ran 170 um south of its row and passed 0.5 um from an xor2
(``spare_plan: a xor2 spare stands 0.5 um from a trunk wire``), which the
met3 and met4 blockages cured. The extraction ahead of the ECO refused the
unrouted tie nets as open nets, and now leaves them out. The access check
failed, as it must, on release 1.6's layout with the spares dropped in at
their cluster centres (648 of 705 spares under met1 wires, 262 pins without
an access point) and on the release 2.0 layout with met1 wires laid across
one xor2.

Cost of the spares, flow's extraction (the first three columns are those
builds on the centred core, the last the release):

.. list-table::
   :header-rows: 1

   * - figure
     - no spares
     - met1 blockages only
     - met1, met3 and met4 blockages
     - release 2.0 (core west)
   * - setup slack at global routing, ss (ns)
     - +0.926
     - +0.729
     - +0.523
     - not compared
   * - final setup slack ss / ff (ns)
     - +0.776 / +4.719
     - +0.493 / +4.756
     - +0.348 / +4.745
     - +0.608 / +4.708
   * - final hold slack ss / ff (ns)
     - +0.423 / +0.113
     - +0.445 / +0.113
     - +0.411 / +0.118
     - +0.418 / +0.105
   * - router DRC, antennas
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - spare pins reached, spares under met1
     -
     - 1833 of 1833, 0
     - 1833 of 1833, 0
     - 1833 of 1833, 0
   * - nearest trunk wire to a spare (um)
     -
     - 0.5
     - 7.5
     - 5.6

The same layout without spares (run 035's T1 with the camera fix) had
+0.760 ns at ss on the flow's extraction and +0.912 ns at sign-off, against
+0.608 and +0.661 with them. The worst paths lie 26 um or more from any
spare, so the loss is taken to come from changed placement and repair, not
from detours round the spares, which was not proved.

Release 1.6 and release 2.0
---------------------------

Own clock table on the sign-off extraction, ss with 5% OCV, ns:

.. list-table::
   :header-rows: 1

   * - region
     - release 1.6 (run 034), insertion, skew
     - release 2.0, insertion, skew
   * - channel 0
     - 4.411, 0.508
     - 4.364, 0.580
   * - channel 1
     - 4.396, 0.520
     - 4.330, 0.545
   * - channel 2
     - 4.422, 0.520
     - 4.321, 0.545
   * - channel 3
     - 4.412, 0.511
     - 4.304, 0.519
   * - matcher
     - 4.411, 0.518
     - 4.300, 0.536
   * - tracker
     - 4.381, 0.494
     - 4.301, 0.552
   * - centre
     - 4.413, 0.517
     - 4.303, 0.580
   * - ``clk_core``, every sink
     - 4.422, 0.520
     - 4.364, 0.580
   * - ``clk_cam``
     - 2.981, 0.406
     - 2.938, 0.440

Segments of the latest sinks (late arrival gained, ns):

.. code-block:: text

   release  region   selection trunk tap   gate  padding distribution leaf
   1.6      chan0    0.504     1.839 0     0.385 0.383   1.078        0.222
   1.6      chan3    0.504     1.902 0     0.383 0.263   1.102        0.257
   1.6      clk_cam  0.598     0.928 0     0.523 0.235   0.370        0.327
   2.0      chan0    0.377     1.908 0     0     1.135   0.726        0.218
   2.0      chan3    0.377     1.971 0     0.380 0.214   1.082        0.279
   2.0      clk_cam  0.604     0.935 0     0.548 0       0.381        0.469

Channel 0's latest sink in 2.0 is in its always-on part, whose 1.135 ns of
padding stands in for the regional gate. The selection gained 0.127 ns from
the core's offset, but the trunk to the far taps took 0.07 ns more than in
release 1.6 on the sign-off extraction (0.39 to 0.40 ns/mm), and the skew
grew by 0.06 ns, so the insertion delay fell by 0.058 ns only.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - release 1.6 (ECO 2, run 034)
     - release 2.0
   * - setup, functional, ss / tt / ff (ns)
     - +0.523 / +3.650 / +4.574
     - +0.661 / +3.994 / +4.693
   * - hold, functional, ss / tt / ff (ns)
     - +0.421 / +0.211 / +0.107
     - +0.406 / +0.210 / +0.105
   * - shift, setup at ss / hold at ff (ns)
     - +6.927 / +0.107
     - +5.528 / +0.105
   * - ``scan_clk`` mean arrival at ss, shift port skew (ns)
     - 5.349, 0.180
     - 6.189, 0.976 (limit 1.2)
   * - clock-pin slew at tt (ps)
     - 131.4
     - 129.0
   * - power on the workload (mW), idle ratio of the cells
     - 73.04, 12.5%
     - 73.01, 12.0% (3.38 of 28.20 mW)
   * - static IR drop, worst rail
     - 0.65% (10.4 mV)
     - 0.65% (10.4 mV)
   * - utilization, floorplan / routed
     - 47.6% / 49.2%
     - 47.6% / 49.2%
   * - cells: synthesis, logic, placed
     - 51,416, 51,209, 62,736
     - 51,077, 50,868, 62,303
   * - cell area (um2), wire length (m)
     - 748,798, 4.23
     - 744,299, 4.29
   * - spares: cells, pins reached, farthest register, nearest trunk wire
     - 705 on the routed layout, not checked, 480 to 600 um, 6.1 um
     - 705 in the base flow, 1833 of 1833, 338 to 364 um, 5.6 um

Timings
-------

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - minutes
   * - synthesis, floorplan, placement with the spares
     - 19:40
     - 19:42
     - 1
   * - clock tree
     - 19:42
     - 19:48
     - 6
   * - global and detailed routing, fill
     - 19:48
     - 19:50
     - 2
   * - routed ECO, tie route of the spares, finish to GDS
     - 19:50
     - 20:05
     - 15
   * - whole sign-off
     - 20:05
     - 20:29
     - 24
   * - own checks
     - 20:29
     - 20:34
     - 5
   * - new-line mutants, counter clear then threshold and ID (beside the rest)
     - 19:40
     - 20:32
     - 15 and 37
   * - ``make handoff``
     - 20:38
     - 20:39
     - 1.5

What failed or went unchecked
-----------------------------

- The ``clk_core`` insertion delay, 4.364 ns against 3.6, stays open in
  ``signoff/pending``. The trunk to the far taps (1.91 to 1.97 ns) and the
  distribution below the gates (1.03 to 1.08 ns) limit it.
- Found after the run: in shift mode ``scan_clk`` reaches the core's root
  select 0.94 ns later than in release 1.6 (2.28 against 1.34 ns at ss).
  The placement's timing repair put two inverters (``rebuffer451`` and
  ``rebuffer453``, placed up to 460 um north of the port) between the port
  buffer and the select's test input, and the tree step removes such
  strings only on the way to the camera clock's select. The shift port
  skew (0.976 ns against 1.2) and the shift slacks still pass. Not fixed in
  this release.
- The setup margin at ss is +0.661 ns, above release 1.6's +0.523, but the
  spares took about 0.25 ns of it (+0.912 ns without them).
- ``own-spares`` prints no single pass line; it passes by its exit status
  and the ``spare_access`` line.
- The spare stage's and the trunk rows' placement rules are predicted by
  the placement script from the clock script's rules, so only the distance
  figure of the routed layout would show a change in them.
- No metal-only change was made on release 2.0's layout; the access check
  stands in for one.
