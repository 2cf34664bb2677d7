042 Raywrite and drops runs for two faults that passed CI
=========================================================

Two one-line faults in the RTL of commit 0070f29 passed every test that CI
runs. We planted each by hand in a copy of ``rtl/`` and played the twelve
runs of the sign-off's bench list in the simulator of the own checks. All
twelve passed on both. The RTL is unchanged. The new runs come with commit
0347556, and the raywrite case has its final step from commit 184ca01, on
which the results below were taken.

``cgp_regs``, the ray-table write data flop::

    old: if (ray_access) begin
    new: if (!(ray_access)) begin

``cgp_phase``, the discard decisions::

    old: assign discard_new   = (line_done & ~done_now) | (drop ? done_all : 4'b0000);
    new: assign discard_new   = (line_done & ~done_now) & (drop ? done_all : 4'b0000);

Cause
-----

With the first fault the data flop loads ``reg_wdata`` in every cycle of an
open access except the cycle of the ray-table access itself, so it holds the
access's word one cycle late. Where the channel's region is already open and
its ray unit idle, the SRAM pins take the word in the cycle after the access,
and the table gets the data of the access before (the ``RAY_ADDR`` value in
the raywrite case). With the fault planted, a trace of the regs run showed
its table writes reaching the SRAM pins one cycle later, at the region's
first edge after the registered ``ray_req`` opened it, when the flop already
held the data that the host keeps until ``reg_ack``. The regs run's writes
during a conversion wait for it. No locked run writes a table while the
cameras send, which is the case that shows the fault.

The second fault keeps almost every discard from being issued. A discard only
clears the extractor's flag for a held list, and that flag only keeps the
channel's region open. Without it the region of a channel whose line was
dropped stays open until the next accepted line. That can reach the ports,
because an extractor's figure counts the cycles in which its region runs
(specification, Schedule). With every regional enable held at 1, by hand
and not committed, the locked stop run failed on ``MAX_LINE_CYCLES`` 3,452.
The other eleven runs and the rate, pause, regport and raywrite runs passed.
With the fault alone, the stop run passes, because its cameras stop
part-way only after accepted lines.

Fix
---

- Case ``raywrite`` (``tests/cases12``, workload run, seed 21). Lines 8 to 11
  rewrite eight words each of camera 0 to 3's tables, one request every 24
  ``clk_cam`` cycles during the pixels, each slope base moved by 1.25
  ``SLOPE_TOL``. The model applies them from the line in which they are
  written. In the model, taking one camera's words a line later changes the
  records of the line in which they were written, for each of the four
  cameras. With a quarter of ``SLOPE_TOL`` camera 3's words changed no
  record, so the step was raised.
- Case ``drops`` (``tests/cases12``, stop run, seed 23). Line 10 is dropped
  with cameras 0, 1 and 3 complete, and cameras 0 and 3 then stop part-way
  through lines 11 and 13. Their tails complete both lines after the stop,
  and line 11's ends in a dropped group and does not count.
- ``make raywrite`` and ``make drops`` play the locked bench alone on these
  cases, check the cases first and are in ``make unit`` and CI.
- ``tb/unit/ray_discard_mutants.py`` (``make ray-discard-mutants``, in
  ``make unit-mutants``) plants the two faults and four more on the same
  lines.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - raywrite
     - drops
   * - unchanged
     - BENCH PASS, 179 records, line cycles 1,379
     - BENCH PASS, 115 records, line cycles 1,388
   * - ray-table data outside the access
     - BENCH FAIL, 41 errors, the first on line 8's first record
     - pass
   * - discards ANDed
     - pass
     - BENCH FAIL, ``MAX_LINE_CYCLES`` 7,360 is over 2,048

::

    killed   cgp_regs.sv     ray-table data taken outside the access       raywrite fail, drops pass
    killed   cgp_regs.sv     ray-table data never taken                    raywrite fail, drops fail
    killed   cgp_phase.sv    discard only where both causes meet           raywrite pass, drops fail
    killed   cgp_phase.sv    no discard on a drop                          raywrite pass, drops fail
    killed   cgp_phase.sv    no discard of a line end that does not count  raywrite pass, drops fail
    killed   cgp_phase.sv    drop discards the lines not yet ended         raywrite pass, drops fail
    6 of 6 killed in 14 s
    RAY DISCARD MUTANTS PASS

The mutant script reported an unchanged mutant as a survivor and failed. The
case check (``make drops-case``) failed with one word of ``expected.hex``
changed. ``make unit`` passes in about 9 s, and ``make rate-mutants`` still
kills 20 of 20 after its run list became a parameter.

A monitor of the four regional clocks beside the stop run was tried first.
It caught the second fault (a regional clock still ticking 4,726 cycles after
the last pixel, against at most 693 on the unchanged RTL). It was left out
because the drops run shows the same faults at the ports.

Not done
--------

- The two runs play in the simulator of the own checks only. The sign-off's
  bench list holds twelve runs and is full, and the new runs were not built
  in Verilator.
- No layout, sign-off or unit mutant run other than the rate and new scripts
  was made. Release 2.2's figures (run 041, commit 1676d95) stand.
- The raywrite case writes only while all four cameras send. A write while a
  single channel's pipeline drains was not tried.
