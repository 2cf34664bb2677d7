041 Release 2.2: one clean run from commit 1676d95
==================================================

A fresh clone of commit 1676d95, with an empty build folder and the locked
limits copied in, ran ``make signoff`` once: synthesis, the layout flow to
GDS, the whole sign-off in both modes at all three corners with
``--record``, the own checks and, beside them, the unit mutants.
``make handoff`` and ``make pictures`` followed in the same clone. The
sources are those of run 040 (layout revision 5, the channels' wait for an
idle matcher). Against run 040, global placement is timing-driven only
(run 040's record gives the reason).

Judged at placement and global routing before the run went on: global
placement HPWL 2.95 m, as the trial of run 040's record predicted; worst
slack after detailed placement +0.72 ns (run 039 +0.61, run 040 +0.31);
worst slack at global routing +0.80 ns. Global routing did not end free of
overflow: 3,159 tracks after its congestion passes and 1,955 after the
repair's incremental route, where run 039 had 343 after its last one. The
run was let go on since the detailed router had cleared such overflow in run
039; it did so here too, and the sign-off found no DRC marker.

Results
-------

::

    SIGNOFF PASS godetia_cgp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OWN CHECKS FAIL: clock-table
    counter clear mutants: 39 of 39 killed, 0 survived, 0 not built
    threshold and ID mutants: 118 of 118 killed, 0 survived, 0 not built
    20 of 20 killed in 64 s
    RATE MUTANTS PASS
    UNIT MUTANTS PASS
    spare_access: all 1833 spare pins reached with every other net held

The own clock table misses the ``clk_core`` insertion delay alone
(4.318 ns against 3.6). Its skew is 0.537 ns, ``clk_cam`` is met at 2.975 ns
and 0.438 ns, and every other own check passes, among them the scan unload
after reset (``EDGE_THRESHOLD`` unloads 0x030). The sign-off's six mutant
survivors are those of the testbench notes (Mutants that no port shows),
none on a line that revision 5 changed. The excerpt of the log is in
``041-signoff-report.txt``, and the figures are in ``runs/signoff.csv``.
The final DEF's sha256 starts 32d600f768b67229. The clear mutants took
26.3 minutes and the threshold mutants 63.0.

.. list-table:: Release 2.2 against release 2.1 and run 040, ss unless noted
   :header-rows: 1

   * - figure
     - run 039, release 2.1
     - run 040
     - run 041, release 2.2
   * - setup, functional ss / tt / ff (ns)
     - +0.739 / +3.720 / +4.558
     - +0.633 / +3.920 / +4.452
     - +0.835 / +4.232 / +4.653
   * - hold, functional ss / tt / ff (ns)
     - +0.432 / +0.204 / +0.097
     - +0.413 / +0.210 / +0.106
     - +0.455 / +0.224 / +0.108
   * - shift setup at ss / hold at ff (ns)
     - +5.962 / +0.097
     - +4.451 / +0.106
     - +4.737 / +0.108
   * - shift port skew, limit 1.2 ns
     - 0.164 ns
     - 0.263 ns
     - 0.210 ns
   * - ``clk_core`` insertion / skew (own clock table)
     - 4.256 / 0.537 ns
     - 4.530 / 0.583 ns
     - 4.318 / 0.537 ns
   * - ``clk_cam`` insertion / skew
     - 2.942 / 0.445 ns
     - 3.064 / 0.426 ns
     - 2.975 / 0.438 ns
   * - clock-pin slew at tt
     - 131.1 ps
     - 124.9 ps
     - 132.8 ps
   * - idle standard-cell power
     - 11.8%
     - 11.5%
     - 12.7%
   * - power, IR drop
     - 72.96 mW, 0.65%
     - 75.68 mW, 0.66%
     - 72.70 mW, 0.65%
   * - synthesized cells, logic cells
     - 51,403, 51,205
     - 51,261
     - 51,261, 51,045
   * - global placement HPWL, routed wire
     - 3.12 m, 4.37 m
     - 3.90 m, 5.21 m
     - 2.95 m, 4.15 m
   * - utilization floorplan / routed
     - 47.6% / 49.2%
     - 47.6% / 49.5%
     - 47.6% / 49.1%

Chains 0 to 3 hold two flops more each (``open_q`` and ``send_wait_q``) and
chain 6 one more (``lists_open_q``): 14,692 flops.

Clock and hand-off
------------------

``make handoff`` measured, at ss on the hand-off SPEF: ``clk_core`` 3.935 ns
on the mean (3.738 / 4.132 early and late at the reference register, port
mean 3.954 ns), ``clk_cam`` 2.688 ns (port mean 2.697 ns) and, in shift,
``scan_clk`` 5.330 ns (port mean 5.335 ns), 1.08 ns later than in run 039.

The cause of the later ``scan_clk``: the port's buffer, which the tree step
keeps as the feed of the core root select and of the scan trunk, stands at
(130.6, 1041.8) um, 440 um north of the pin (0.4, 600.1) and of the core
select (24.4, 579.4); in run 039 the buffer that fed them stood at
(23.5, 598.4). The tree step removes the repair strings in front of the
selects but does not move that buffer. Sign-off passes with it (shift port
skew 0.21 ns, shift setup +4.74 ns), and the hand-off SDC carries the
arrival; it is listed as a weakness in the README.

The pins, the outline and the straps are those of runs 039 and 040: the
final DEF's PINS section is the same as run 039's.

Not run
-------

- ``signoff --release``, which fails on any open item, and the
  ``clk_core`` insertion delay is open.
