034 Release 1.6: four layouts and four whole sign-offs from one make
====================================================================

One ``make signoff`` from a fresh clone of commit 68c660e, with an empty
build folder and the locked limits copied in, rebuilt release 1.4, ECO 1,
the spare stage and ECO 2, ran both ECOs' new-logic mutants beside the
layouts, and then ran the four whole sign-offs two at a time on seven
threads each, every one with the own checks on its database. ``make
handoff`` and ``make pictures`` followed in the same clone. The commits after
68c660e change records and documents only.

Results
-------

::

    SIGNOFF PASS godetia_cgp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS godetia_cgp-spare: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN godetia_cgp-eco1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS godetia_cgp-eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    new-logic mutants: 39 of 39 killed, 0 survived, 0 not built
    new-logic mutants: 100 of 100 killed, 0 survived, 0 not built
    OWN CHECKS FAIL: clock-table      (each of the four databases)

ECO 1's open goal is its rerouted nets (1128 against 860), and every own
clock table misses the ``clk_core`` insertion delay. Both are the rows of
``signoff/pending``. make exits 2 because of the own clock tables. The
excerpt of the four reports is in ``034-signoff-report.txt``, and all four
configurations' figures are in ``runs/signoff.csv``.

The final DEFs have the checksums of the development runs, and release 1.4's
and 1.5's those of run 031:

.. list-table::
   :header-rows: 1

   * - layout
     - sha256 of 6_final.def, first 16 digits
   * - release 1.4
     - 0f371ea57c19af8b (run 031: the same)
   * - ECO 1, release 1.5
     - 2a18a617943984ee (run 031: the same)
   * - spare stage
     - 7996d4d55744b35d (run 032: the same)
   * - ECO 2, release 1.6
     - b660436ea6fa95d2 (run 033: the same)

Timings
-------

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - minutes
   * - release 1.4: synthesis, floorplan, placement
     - 14:02
     - 14:03
     - 1
   * - release 1.4: clock tree
     - 14:03
     - 14:14
     - 11
   * - release 1.4: routing, repair and finish to GDS
     - 14:14
     - 14:33
     - 19
   * - ECO 1, spare stage, ECO 2, each to GDS
     - 14:33
     - 14:35
     - 0.7 each
   * - new-logic mutants, ECO 1 then ECO 2 (beside the layouts)
     - 14:02
     - 14:41
     - 11 and 28
   * - release 1.4 and spare stage sign-offs with own checks
     - 14:41
     - 15:20
     - 39 (sign-offs 33 and 34)
   * - ECO 1 and ECO 2 sign-offs with own checks
     - 15:20
     - 15:56
     - 36 (sign-offs 30 and 32)
   * - whole run
     - 14:02
     - 15:56
     - 114

The layouts were done at 14:35, and the sign-offs waited six minutes for
ECO 2's mutants. Four sign-offs in series would have taken about 70 minutes
more.

Slacks and clocks by stage
--------------------------

At ss, tt and ff with 5% OCV on the sign-off extraction. Clock figures are
the own clock table's, at ss.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - ECO 1
     - spare stage
     - ECO 2
   * - setup ss / tt / ff (ns)
     - +0.527 / +3.651 / +4.628
     - +0.525 / +3.649 / +4.574
     - +0.524 / +3.649 / +4.574
     - +0.523 / +3.650 / +4.574
   * - hold ss / tt / ff (ns)
     - +0.421 / +0.212 / +0.107
     - +0.421 / +0.212 / +0.107
     - +0.421 / +0.212 / +0.107
     - +0.421 / +0.212 / +0.107
   * - shift setup ss (ns)
     - +6.943
     - +6.927
     - +6.927
     - +6.927
   * - clk_core insertion, skew (ns)
     - 4.419, 0.520
     - 4.422, 0.521
     - 4.422, 0.521
     - 4.422, 0.520
   * - clk_cam insertion, skew (ns)
     - 2.981, 0.406
     - 2.981, 0.406
     - 2.981, 0.406
     - 2.981, 0.406
   * - regional enables, setup ss / hold ff (ns)
     - at least 7.42 / 0.92
     - at least 7.42 / 0.92
     - at least 7.42 / 0.92
     - at least 7.42 / 0.92
   * - clock-pin slew (ps)
     - 131.4
     - 131.4
     - 131.4
     - 131.4
   * - IR drop
     - 0.65% (10.44 mV)
     - 0.65% (10.45 mV)
     - 0.65% (10.45 mV)
     - 0.65% (10.45 mV)
   * - idle ratio (own)
     - 12.5%
     - 12.5%
     - 12.5%
     - 12.5%
   * - cell area (um2), utilization routed
     - 743,651, 49.1%
     - 744,388, 49.2%
     - 748,798, 49.2%
     - 748,798, 49.2%
   * - power (mW), wire length (mm)
     - 73.03, 4,200
     - 73.04, 4,216
     - 73.04, 4,225
     - 73.04, 4,226

The regions' insertion moves by at most 1 ps from the spare stage to ECO 2
(channel 1, matcher, tracker), and not at all for ``clk_cam``.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - configuration
     - start
     - kept
     - cells added / removed / moved / resized
     - nets rerouted
   * - spare stage
     - ECO 1's final DEF
     - ports, pins, pin order, outline, clock tree, placement
     - 611 (goal 705; the 94 diodes are not counted) / 0 / 0 / 0
     - 47 (goal 47)
   * - ECO 2
     - the spare stage's final DEF
     - ports, pins, pin order, outline, clock tree, base layers, met5 and
       via4
     - 0 / 0 / 0 / 0
     - 23 (goal 28)

Both equivalence checks proved the layouts equal to their patched syntheses
(ECO 1's for the spare stage, ECO 2's for ECO 2), in functional mode with
``scan_en`` at 0.

CI
--

``.ci/run`` with an empty HOME passed on fresh clones of commit 68c660e
(13.7 minutes, beside this run) and of commit 6b153d7, which records it (13.7
minutes). It now also runs ECO 2's configuration's lock, design and bench on
its patched copy. ECO 2's coverage and mutants, and the new-logic mutants of
both ECOs (11 and 28 minutes here), stay in ``make signoff``. The first log
of the run beside this one opens with nine lines of an earlier attempt from
a clone outside ``/work`` (no locked limits to compare), which was stopped.

What failed or went unchecked
-----------------------------

- The first attempt from commit 23cc0a4 stopped at once: make's ``-j 2``
  reached the stock flow's make, which ran synthesis and floorplan in
  parallel (ORD-0007, no 1_synth.odb). Commit 68c660e runs the side jobs as
  background shell jobs, and its stamps take a scratch file of their own
  shell, since two makes then check the same stamps.
- ``signoff --release`` was not run: it fails on any open item.
- No run unloads the scan chains after a reset on ECO 2's layout (run 033).
- The hand-off views were not compared with a top level; ``make handoff``
  checks them against the block itself.
