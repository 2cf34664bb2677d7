040 Layout revision 5, first layout: signed off, placement spread
=================================================================

A fresh clone of commit ecfc3ea (the channels' wait for an idle matcher,
``ID`` 0x43475035), with an empty build folder and the locked limits copied
in, ran ``make signoff`` once: synthesis, the layout flow to GDS, the whole
sign-off in both modes at all three corners with ``--record``, the own checks
and the unit mutants beside them. The flow and constraints are those of run
039. The unit mutants of this clone ran the rate mutant list of that commit,
11 mutants; the list of 20 came one commit later and ran in the work tree
(see below).

Results
-------

::

    SIGNOFF PASS godetia_cgp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OWN CHECKS FAIL: clock-table
    counter clear mutants: 39 of 39 killed, 0 survived, 0 not built
    threshold and ID mutants: 118 of 118 killed, 0 survived, 0 not built
    11 of 11 killed in 29 s
    RATE MUTANTS PASS
    UNIT MUTANTS PASS

The excerpt of the log is in ``040-signoff-report.txt``. The final DEF's
sha256 starts 3c5cb7c1ff379443. The sign-off's six mutant survivors are
those of the testbench notes, none on a line that revision 5 changed.

.. list-table:: Run 040 against run 039 (release 2.1), ss unless noted
   :header-rows: 1

   * - figure
     - run 039
     - run 040
   * - setup, functional ss / tt / ff (ns)
     - +0.739 / +3.720 / +4.558
     - +0.633 / +3.920 / +4.452
   * - hold, functional ss / tt / ff (ns)
     - +0.432 / +0.204 / +0.097
     - +0.413 / +0.210 / +0.106
   * - shift setup at ss / hold at ff (ns)
     - +5.962 / +0.097
     - +4.451 / +0.106
   * - shift port skew, limit 1.2 ns
     - 0.164 ns
     - 0.263 ns
   * - ``clk_core`` insertion / skew (own clock table)
     - 4.256 / 0.537 ns
     - 4.530 / 0.583 ns
   * - ``clk_cam`` insertion / skew, limits 3.0 / 0.5 ns
     - 2.942 / 0.445 ns
     - 3.064 / 0.426 ns (insertion missed)
   * - clock-pin slew at tt
     - 131.1 ps
     - 124.9 ps
   * - idle standard-cell power
     - 11.8%
     - 11.5%
   * - power, IR drop
     - 72.96 mW, 0.65%
     - 75.68 mW, 0.66%
   * - synthesized cells
     - 51,403
     - 51,261
   * - global placement HPWL, routed wire
     - 3.12 m, 4.37 m
     - 3.90 m, 5.21 m
   * - utilization routed
     - 49.2%
     - 49.5%
   * - scan flops
     - 14,683
     - 14,692

Revision 5 adds nine flops: ``lists_open_q`` in the matcher, and
``open_q`` and ``send_wait_q`` in each channel's ray unit.

The placement
-------------

The layout signed off, but every clock and wire figure moved the wrong way.
The placed picture shows why: the cells are spread evenly over the whole
logic band and the centre, where run 039's stand in clusters with room
between them. Global placement ended at an HPWL of 3.90 m against 3.12 m,
and routed wire grew by 19%. The ``clk_core`` trunk to channel 0 took
2.107 ns (1.870 ns in run 039, budget 1.85), and the ``clk_cam`` leaves
0.391 ns (0.343 ns), which took ``clk_cam`` over its 3.0 ns target.

The same global placement was run again by hand from this run's
``3_2_place_iop.odb`` with the flow's command and eight threads, and
reproduced 3.90 m. The same command without one of the two modes, on both
revisions' netlists:

.. list-table:: Global placement HPWL (m), eight threads
   :header-rows: 1

   * - modes
     - revision 4 (run 039)
     - revision 5 (run 040)
   * - timing and routability (the flow)
     - 3.12
     - 3.90
   * - routability only
     - 2.67
     - 2.86
   * - timing only
     - 3.10
     - 2.95

After ``repair_design``, timed with placement parasitics at ss, both modes
and timing-only left no failing path; routability-only left WNS -1.09 ns.
A trial global route of each placement after ``repair_design`` and detailed
placement, with the flow's layer adjustments and without the clock tree,
overflowed by 3,089 tracks for run 039's placement (which the flow routed
clean), 370 for this run's spread one and 2,427 for revision 5 placed
timing-only. The two modes together, not one path, spread revision 5's
netlist: the timing-driven rounds reweighted the nets while the routability
rounds held the target density at 0.55, where run 039's rounds raised it to
0.78 and 0.99. Commit 1676d95 turns the routability mode off, which
run 041 tries.

Pause case at other edge counts
-------------------------------

The pause run is written for ``EDGES_PER_LINE`` = 24. On the RTL of this
run, the pause case of commit 6fb91df (pauses in lines 4, 7, 9 and 12, the
longest 490 cycles) was also generated and played by hand at 21, 22 and 23,
through a copy of the pause bench with its edge count changed and a monitor
of each channel's wait flag. No committed target does this.

.. list-table::
   :header-rows: 1

   * - E
     - result
     - waits for the matcher (core cycles)
   * - 21
     - BENCH PASS, 702 records, ``FIGURE line_cycles`` 1391
     - none
   * - 22
     - BENCH PASS, 706 records, 1391
     - 24 and 10
   * - 23
     - BENCH PASS, 709 records, 1464
     - 79, 104, 74 and 90
   * - 24
     - BENCH PASS, 712 records, 1545
     - 161, 186, 156 and 172

At 21 and 22 the figure of 1,391 is a paused line's extractor: a second
run at 22 with a monitor of every figure gave 1,387 to 1,391 for the paused
lines' extractors, above the specification's 1,382, which holds for lines
without pauses, and 1,383 to 1,385 for the matcher.

With the pauses of lines 7 and 12 taken to the latest accepted pixel time,
as the committed case now has them, the waits at 24 were 193, 196, 156 and
196 cycles. A line that waited started in the matcher E + 11 cycles after
the matcher's previous ``points_end`` (33, 34 and 35 cycles at 22, 23 and
24).

Not run
-------

- ``make handoff`` and ``make pictures`` on this layout, which is not the
  release.
- ``signoff --release``.
