030 Release 1.5, first attempt from commit 015957d
==================================================

A fresh clone of commit 015957d, with its build folder empty, ran
``make signoff``. It rebuilt release 1.4 and signed it off, then built the
ECO of trial T7 (run 029) and started the ECO's sign-off.

- Release 1.4 came out bit for bit as in run 028: the same final DEF, and
  the same figures in ``signoff.csv``. Its sign-off ended
  ``SIGNOFF PASS godetia_cgp: 29 passed``, and its own checks failed on the
  ``clk_core`` insertion alone, as in run 028.
- The ECO's final DEF had the checksum of trial T7's.
- The ECO's sign-off ended ``SIGNOFF FAIL godetia_cgp-eco1: 27 passed;
  failed: power, ir; open: goals``. DRC (1841 s), LVS, gatesim, rtl,
  equivalence, frozen and slack passed.

.. code-block:: text

   ERROR power        0 of 1 items passed, 230 s
           error run: power.workload is plusargs, or one of the bench's runs:
           test=workload,seed=1,cases=cases, test=crossing,seed=2,cases=cases, ...

Cause: both configurations shared ``[power] workload =
"test=workload,seed=1"``. The ECO's runs carry ``+cases=`` for the patched
copy's cases, so their names gained ``cases=cases`` and none matched. The
trials had not run power or IR drop. Fix (commit 46afa74): each
configuration names its own workload, the ECO's as plusargs. Power and IR
drop then passed on T7's layout: IR drop 0.65% (10.4 mV at the tracker's
store), as in release 1.4.

The run was stopped after its sign-off, before the ECO's own checks, and the
release was run again from the fixed commit (run 031). Its other figures
agreed with trial T7: setup +0.53 ns at ss, 50,920 logic cells in the
patched synthesis, cell area 0.744 mm2, 407 cells added and 277 removed, no
cell moved or resized, 1128 nets rerouted (goal 860, open).
