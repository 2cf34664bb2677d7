039 Release 2.1: one clean run from commit 475b2df
==================================================

A fresh clone of commit 475b2df, with an empty build folder and the locked
limits copied in, ran ``make signoff`` once: synthesis, the layout flow to
GDS, the whole sign-off in both modes at all three corners with
``--record``, and the own checks. ``make handoff`` and ``make pictures``
followed in the same clone. The sources are those of runs 037 and 038
(layout revision 4). Against run 038 the routed ECO also chooses the region
pads of ``clk_core`` again on the extracted layout.

The unit mutants in this clone stopped at once, as in run 038, on the
unterminated string of the ``make unit-mutants`` recipe. Once mended
(commit b127401), ``make unit-mutants`` ran in a fresh clone of that commit
beside this run, in 96 minutes on four jobs. The RTL and the benches of
both commits are the same.

CI (``.ci/run`` with an empty HOME) passed on a fresh clone of 09e18ea, the
commit that brings this run's figures into the documents, in 11.5 minutes.

Results
-------

::

    SIGNOFF PASS godetia_cgp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OWN CHECKS FAIL: clock-table
    counter clear mutants: 39 of 39 killed, 0 survived, 0 not built
    threshold and ID mutants: 117 of 117 killed, 0 survived, 0 not built
    11 of 11 killed in 22 s
    RATE MUTANTS PASS
    UNIT MUTANTS PASS
    spare_access: all 1833 spare pins reached with every other net held

The own clock table misses the ``clk_core`` insertion delay alone
(4.256 ns against 3.6). Its skew is 0.537 ns, and every other own check
passes, among them the scan unload after reset (``EDGE_THRESHOLD`` unloads
0x030). The sign-off's six mutant survivors are those of the testbench
notes (Mutants that no port shows), none on a line that revision 4 changed.
The excerpt of the log is in ``039-signoff-report.txt``, and the figures
are in ``runs/signoff.csv``. The final DEF's sha256 starts
351929178b8c2927.

.. list-table:: Release 2.1 against release 2.0, ss unless noted
   :header-rows: 1

   * - figure
     - run 036, release 2.0
     - run 038
     - run 039, release 2.1
   * - setup, functional ss / tt / ff (ns)
     - +0.661 / +3.994 / +4.693
     - +0.760 / +3.688 / +4.576
     - +0.739 / +3.720 / +4.558
   * - hold, functional ss / tt / ff (ns)
     - +0.406 / +0.210 / +0.105
     - +0.418 / +0.208 / +0.106
     - +0.432 / +0.204 / +0.097
   * - shift setup at ss / hold at ff (ns)
     - +5.528 / +0.105
     - +5.898 / +0.106
     - +5.962 / +0.097
   * - shift port skew, limit 1.2 ns
     - 0.976 ns
     - 0.232 ns
     - 0.164 ns
   * - ``clk_core`` insertion / skew (own clock table)
     - 4.364 / 0.580 ns
     - 4.385 / 0.627 ns
     - 4.256 / 0.537 ns
   * - ``clk_cam`` insertion / skew
     - 2.938 / 0.440 ns
     - 2.927 / 0.409 ns
     - 2.942 / 0.445 ns
   * - clock-pin slew at tt
     - 129.0 ps
     - 131.1 ps
     - 131.1 ps
   * - idle standard-cell power
     - 12.0%
     - 11.4%
     - 11.8%
   * - power, IR drop
     - 73.01 mW, 0.65%
     - 73.20 mW, 0.65%
     - 72.96 mW, 0.65%
   * - synthesized cells, logic cells
     - 51,077, 50,868
     - 51,403
     - 51,403, 51,205
   * - utilization floorplan / routed
     - 47.6% / 49.2%
     - 47.6% / 49.2%
     - 47.6% / 49.2%

Revision 4 comes out of synthesis with 326 cells more than release 2.0 and
one flop more (``read_done_q``), so the centre's chains hold 7,729 flops
and the block 14,683.

Clock
-----

In the functional ECO round the padding chose new region pads for three
distributions of ``clk_core`` whose extracted arrival ended above the
unpadded ones::

    Clock padding: chan0_aon      3.080 -> 3.786 ns, sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkbuf_1
    Clock padding: chan3_aon      2.828 -> 3.739 ns, sky130_fd_sc_hd__clkdlybuf4s50_2
    Clock padding: centre_aon_whole 3.250 -> 3.757 ns, sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8

The leaf target came down from 3.938 to 3.895 ns, and the latest sink, in
the centre, from 4.385 to 4.256 ns, the lowest ``clk_core`` insertion delay
of any release. In shift mode ``scan_clk`` reaches its registers at 4.25 ns
on the mean at ss (6.17 ns in release 2.0), and the hand-off SDC carries the
new arrivals.

Not run
-------

- ``signoff --release``, which fails on any open item, and the
  ``clk_core`` insertion delay is open.
- No run plays a paused camera line at ``EDGES_PER_LINE`` 22 to 24, where
  the specification (Schedule) allows an overrun.
