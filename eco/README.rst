Release 1.5 ECO
===============

Release 1.5 is a functional ECO on the release 1.4 layout. A register write
to any status counter from ``LINES_ACCEPTED`` (0x21) to ``MAX_LINE_CYCLES``
(0x27) clears that counter, whatever the written data. An update in the cycle
of the clear counts after it, and a line figure in the cycle of a clear of
``MAX_LINE_CYCLES`` is kept whether or not it passed the old maximum. Writes
to ``ID``, ``LINE_NUMBER`` and ``ACTIVE_WIRES`` still have no effect. The
interface notes (Register map, Where requests meet) give the rules.

The frozen RTL, bench, model and cases stay as they are. make applies the
patches below, in order, to a copy of the sources with ``patch -p1``.

Patches
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - patch
     - what it changes and why
   * - ``0001-counter-clear-rtl.patch``
     - ``cgp_regs`` decodes a write to 0x21 to 0x26 into a clear of that
       counter and opens the counters' clock gate for it. A write to 0x27
       goes to ``cgp_phase`` as ``max_line_cycles_clear``, which loads 0, or
       the figure of that cycle, into the maximum.
   * - ``0002-counter-clear-model.patch``
     - The model learns the clear (``Block.clear_counter``), with a test that
       a cleared block counts from zero. The generator writes ``counts.hex``,
       the status after each line, for ``crossing`` and ``wires64``, because
       a read after a clear can only be predicted from the model's count at
       the clear. The two files are in the patch, written by
       ``python3 model/gen_cases.py --case crossing --case wires64``.
   * - ``0003-counter-clear-bench.patch``
     - The regs run wrote ``LINES_ACCEPTED`` and expected no effect, and now
       expects the clear. The backpressure run clears every counter in
       mid-traffic, sweeps clears across each counter's updates, writes the
       status registers that do not clear, and clears counters across two core
       resets and across lines that drop. The bench stays at the twelve runs
       that the sign-off command allows, so the clears joined the run that
       moves the most counters. ``tb/README.rst`` (Counter clears) has the
       details.

Two files of this folder are used as they are:

- ``cgp_clear_tb.sv`` is the counter clear unit bench. It drives the event
  inputs of ``cgp_regs`` and ``cgp_phase`` and puts each update one cycle
  before, in and after the cycle of a clear. The ports cannot show which
  cycle a clear met, so this is the only test of the same-cycle rule. It
  fails if a same-cycle case was never reached.
- ``new_logic_mutants.py`` plants each mutant of the lines that 0001 adds, one
  at a time in a copy of the patched RTL, and runs the unit bench and the
  backpressure run in Verilator with the kit's cell models. It exits 1 if a
  mutant survives, and 2 if the unchanged design fails or a run cannot be
  built.

Running
-------

``make signoff`` builds release 1.4 and signs it off, then signs off the
ECO. The ECO's own targets can also be made alone:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - does
   * - ``make eco-sources``
     - copies ``rtl/``, ``tb/``, ``tests/``, ``model/`` and ``design.json``
       to ``build/eco/src`` and applies the patches in order; the copy's
       ``design.json`` names the copy's files, and its runs read the copy's
       cases (``+cases=``)
   * - ``make eco-synth``
     - synthesizes the copy with the frozen design's synthesis script
   * - ``make eco-cones``
     - writes the cones of the changed end points (``build/eco/cones.tcl``)
       and the synthesized difference (``build/eco/difference.rst``)
   * - ``make eco-layout``
     - the ECO on release 1.4's routed database, to GDS
   * - ``make eco-except``
     - writes the ECO's removed cells into the except list of
       ``signoff/godetia_cgp_eco1.toml``
   * - ``make eco-bench``
     - lock, design, bench, coverage and mutants of the ECO's configuration
       on the copy (in CI)
   * - ``make eco-mutants``
     - the new-logic mutants against the unit bench and the patched
       ``backpressure`` run
   * - ``make eco-signoff``
     - the ECO's whole sign-off, its own checks on the ECO's database and
       the new-logic mutants

The patches can also be tried by hand on a copy of the repository::

    patch -p1 < eco/0001-counter-clear-rtl.patch
    patch -p1 < eco/0002-counter-clear-model.patch
    patch -p1 < eco/0003-counter-clear-bench.patch
    python3 model/test_model.py
    python3 model/gen_cases.py --check

Layout
------

The ECO works on release 1.4's routed database (``6_final.odb`` of the
``base`` run) and writes the ``eco1`` run of the flow next to it. Neither
placement nor the clock tree is run again. ``eco/eco_layout.tcl`` does these
steps:

1. ``scripts/eco_cones.py`` takes the fan-in cones of the changed end points
   from the patched synthesis: the D pins of ``u_regs.count_q`` and
   ``u_phase.max_line_cycles_q`` and the enables of the two clock gates
   (``eco/eco.mk``, ``ECO_TARGETS``). A cone ends at register and macro
   outputs and at ports, whose names match in the database.
2. The cone cells are created under new names (``eco1_c*``, nets
   ``eco1_n*``), their start points join the nets that carry them, and the
   end points are reconnected. A leaf gate that the clock tree split off a
   gate (``NAME_leafN``) follows its gate's enable.
3. Every logic cell whose outputs no longer reach a load is removed, back to
   the registers.
   Before that, a cone gate whose inputs carry start points (or the outputs
   of gates found so) is looked for in the layout: a gate of the same
   function, of any drive strength, on those nets or on nets of their buffer
   trees is used in its place. This finds the test-mode select of the core
   reset and the inverters of the old maximum's cone, so the new enable
   hangs on the reset tree's own end and not on its root.
4. The new cells are placed at the centre of their loads, from the end
   points backwards, and legalized with every other cell locked. Each input
   on a start point then moves to the nearest net of that start point's
   buffer tree.
5. Slew and load of the new nets are repaired twice, on the placement's
   estimates with a 30% margin and on the global routes with 10%, with the
   frozen cells kept from the repair.
6. Every net that gained or lost a pin loses its wires, and the global and
   detailed router route them again incrementally. Antennas are repaired,
   the rows are filled and the supplies connected.
7. The flow's own last steps write the final database, netlist, DEF and GDS.

The ECO's sign-off configuration (``signoff/godetia_cgp_eco1.toml``) shares
the locked limits, the power file and the modes, macros and crossings of the
frozen design. It names the patched copy and its synthesis, and its frozen
check starts at release 1.4's final DEF and keeps ports, pins, pin order,
outline, the clock tree and placement, with the removed cells listed. Its
goals were set from the synthesized difference before the ECO was first run.

.. image:: ../doc/layout_eco.png
   :width: 600
   :alt: ECO 1's new cells among the frozen cells of the register block (release 1.5)

Which test covers which case
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - test
   * - Each counter cleared in mid-traffic and read back
     - backpressure, lines 2 to 8 (one counter each), then every line's reads
       against the model; regs, ``LINES_ACCEPTED`` on every line;
       ``LINES_DROPPED`` on the extra lines after the case
   * - Clear in the cycle of an increment, each counter
     - unit run, exact; backpressure sweeps land clears across the updates of
       every counter but ``OVERRUNS`` and bound the outcome
   * - Both ``OVERRUNS`` sources in the cycle of a clear
     - unit run only, since no case overruns
   * - Clear of ``MAX_LINE_CYCLES`` with a figure above or below the maximum
     - unit run, exact; backpressure, clear and sweeps with bounds
   * - Writes to ``ID``, ``LINE_NUMBER``, ``ACTIVE_WIRES``
     - backpressure, line 9 and write trains across their updates; regs
       after the case; unit run in the cycle of every event
   * - Clear served just after a core reset, and requested during one
     - backpressure after the case, request raised before and during the
       reset and held through the release
   * - Counter saturation and a clear from 65,535
     - unit run

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, twelve runs on the patched RTL
     - all pass, about 30 s in all in Verilator (backpressure 2.6 s, regs 3.8 s)
   * - counter clear unit run
     - passes, every same-cycle case reached
   * - new-logic mutants
     - 39 of 39 killed (38 by the unit run, 31 by the backpressure run
       alone), 2 equivalent ones not run
   * - new-logic mutants with the release 1.4 bench and no unit run
     - exits 1, see below

The two equivalent mutants are listed in the script. One widens the clock
gate's enable, on which the counters load their own value. The other drops
``max_line_cycles_clear`` from the next-value condition, which the gate only
opens without a figure for a clear, so 0 is loaded either way.

Limits
------

- At the ports a clear in the cycle of an update looks like one a cycle
  earlier, so the backpressure run only bounds the count after a sweep.
- ``OVERRUNS`` never counts in any case. At the ports it is only cleared and
  read as 0.
- After a core reset every counter is 0, so a clear served just after the
  reset shows only that the write was made.
- The model does not count cycles, so ``MAX_LINE_CYCLES`` after a clear is
  only checked to grow, to stay at most 2,048 and to be above 0 once a line
  has passed.
- The backpressure run places its reads and sweeps by update times measured
  on the release 1.5 RTL.
- The twelve runs took 43 s together in the ECO's sign-off of run 031 and
  in CI, over the 40 s that the sign-off command asks for to keep gatesim
  and mutants quick. Both passed. The table above gives about 30 s,
  measured outside the sign-off command.

Release 1.6 ECO
===============

Release 1.6 is a metal-only ECO on the release 1.5 layout, layout revision 2.
``EDGE_THRESHOLD`` (0x01) resets to 48 instead of 64, and ``ID`` (0x00) reads
0x43475032 instead of 0x43475031. A metal-only change keeps every flop and its
reset level, so bits 6 to 4 of ``EDGE_THRESHOLD`` are stored inverted. The
flops still reset to 0x040, which a scan unload after reset shows, while the
register port and the extractors see 48. The interface notes (Register map,
Scan unload of EDGE_THRESHOLD) give the rules.

make copies the same frozen sources to ``build/eco2/src`` and applies the
patches of release 1.5 and then those below, in order.

Patches
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - patch
     - what it changes and why
   * - ``0004-threshold-id-rtl.patch``
     - ``cgp_regs`` returns the new ``ID`` and stores bits 6 to 4 of
       ``EDGE_THRESHOLD`` inverted. The reset value, the write data, the read
       data and the output to the extractors each pass through the
       inversion, so the register holds 48 after reset in flops that keep the
       reset levels of 64.
   * - ``0005-threshold-id-model.patch``
     - The model's ``ID`` and reset value change, and every case gains
       ``reset.hex``, the reads after a core reset that the model predicts.
       The ``resets`` case leaves ``EDGE_THRESHOLD`` unwritten, so it runs
       at 48, and a faint cable gives records at 48 and none at 64. A write
       of 64 after line 11 lasts through the camera reset at line 15 and is
       undone by the reset of both at line 23, since the model now returns
       to the configuration at a core reset. The changed cases are in the
       patch, written by ``python3 model/gen_cases.py``.
   * - ``0006-threshold-id-bench.patch``
     - The bench takes ``ID`` and the reset value from ``reset.hex``. The
       resets run plays its case at the reset value, writes another
       threshold before each of its 18 reset steps and before each core
       reset in mid-traffic, and reads ``ID`` and ``EDGE_THRESHOLD`` after
       every reset. The regs run holds the complement of 48 across its core
       reset. The bench stays at twelve runs, so the checks joined the two
       runs that already make these resets. ``tb/README.rst`` (Layout
       revision 2) has the details.

Two more files of this folder are used as they are:

- ``cgp_threshold_tb.sv`` is the threshold unit bench. It drives
  ``cgp_regs`` through its register port and, after every reset and every
  write, checks the value read, the value on ``edge_threshold`` and the
  stored pattern inside the block, which no port shows. The writes set and
  clear each bit alone and take random words, and two core resets start
  from written values.
- ``threshold_mutants.py`` plants each of the 100 mutants of the seven
  lines that 0004 changes, one at a time in a copy of the patched RTL. It
  runs the unit bench and the regs and resets runs of the patched bench in
  Verilator with the kit's cell models, and takes its run and planting
  functions from ``new_logic_mutants.py``. It exits 1 if a mutant survives, and 2 if the
  unchanged design fails or a run cannot be built. ``--bench`` and
  ``--run`` (repeatable) choose another bench and other runs, ``--unit ''``
  leaves the unit bench out, and ``--only`` picks mutants by name.

Layout
------

``eco2_layout.tcl`` makes the change on the spare stage's database with
eight spare cells and no other cell added, moved or resized. Six inverters
invert the write data into the bank's hold mux of bits 6 to 4 and give every
reader of those bits the complement, while the hold input and the next scan
flop stay on the stored bit. Two mux2 load 0 and 1 into read-data bits 0
and 1 on a read of ``ID``, selected by the net of the layout's own read
decode for address 0. Each function takes the nearest free spare of its
type, and only the 23 changed nets are routed, on met1 to met4, with every
other net held. The mapping table and its timing are in the run records
(run 033).

Running
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - does
   * - ``make eco2-sources``
     - copies the frozen sources to ``build/eco2/src`` and applies 0001 to
       0006 in order
   * - ``make eco2-synth``
     - synthesizes the copy with the frozen design's synthesis script
   * - ``make eco2-layout``
     - ECO 2 on the spare stage's database, with its spare cells alone, to
       GDS
   * - ``make eco2-bench``
     - lock, design, bench, coverage and mutants of
       ``signoff/godetia_cgp_eco2.toml`` on the copy
   * - ``make eco2-ci``
     - lock, design and bench alone, as CI runs them
   * - ``make eco2-mutants``
     - the new-logic mutants against the unit bench and the regs and resets
       runs of the patched bench, log in ``build/eco2/mutants.log``
   * - ``make eco2-signoff``
     - ECO 2's whole sign-off, its own checks on its database and the
       new-logic mutants

The mutant script can also be run on its own, for example against the bench
of release 1.5::

    python3 eco/threshold_mutants.py --bench build/eco/src/tb/godetia_cgp_tb.sv \
        --unit '' --run '+test=crossing +seed=2'

Which test covers which case
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - test
   * - ``ID`` and ``EDGE_THRESHOLD`` after a core reset alone
     - regs, power-on reset from random contents and the core reset of its
       set-up from 0x3CF; resets, six reset steps and the case resets at
       lines 7 and 31; unit run
   * - the same after both resets
     - resets, six reset steps and the case reset at line 23
   * - a camera reset alone keeps the written threshold
     - resets, six reset steps, and the case reset at line 15, which keeps
       the 64 that the records then show
   * - traffic at the reset value, records against the model
     - resets, every epoch
   * - the extractors take a written value, and 48 again after a core reset
     - resets, write of 64 after line 11 and reset of both at line 23; regs
       and crossing, where 64 is written and the records differ at 48
   * - stored pattern 0x040 after reset, and v XOR 0x070 after a write of v
     - unit run only
   * - read-back of all ones, zero, each bit and random words
     - regs (all ones, zero, one random word); unit run (all of them)

.. image:: ../doc/layout_spares.png
   :width: 600
   :alt: ECO 2's eight spares in green and the free spares in yellow (release 1.6)

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - model tests, and the cases against the generator
     - 21 tests pass, cases up to date
   * - ``make eco2-bench``
     - lock, design, bench, coverage and mutants pass: twelve runs, 99.4% of
       lines and 98.8% of branches, 26 of 30 mutants and 18 of 20 in
       control logic caught
   * - twelve runs of the patched bench, one after the other on one core
     - all pass, 36 s in all (33 s for the bench of release 1.5 on its own
       copy, measured beside it)
   * - threshold unit run
     - passes, 97 checks
   * - new-logic mutants (``make eco2-mutants``)
     - 100 of 100 killed: 100 by the unit run, 88 by the resets run and 83
       by the regs run. One equivalent mutant is listed and not run.
   * - new-logic mutants with the bench of release 1.5
     - exits 2 on its regs and resets runs, which read the old ``ID`` and
       reset value from the unchanged design, and exits 1 on its crossing
       run, which kills 21 of 100

The twelve mutants that only the unit run kills change the inversion
constant, which every reader and writer shares, so the register and the
extractors see the same values and only the stored pattern differs. The
mutant that stores the constant 64 at reset is the design itself, because
0x040 is 48 with bits 6 to 4 inverted.

Limits
------

- The stored pattern is checked on the RTL only, by a hierarchical reference
  in the unit bench. That a scan unload of ECO 2's layout shows it rests on
  the next scan flop's input staying on the stored bit. ECO 2's final DEF
  shows it there for all three bits (directly, or through the hold buffer
  of bit 4), and the own scan shift on that layout passes through every
  chain, but no run unloads the chains after a reset.
- ``cgp_clear_tb.sv`` reads the ``ID`` of release 1.5, so it fails on the
  copy of release 1.6 (only that read) and is not run there. The counter
  clear is still checked at the ports by the backpressure and regs runs.
- The resets run places its writes of ``EDGE_THRESHOLD`` before a core reset
  at pixel 300 of the line before, and the model's write 72 ``clk_cam``
  cycles after the last pixel of line 11. Both rest on the extractors
  copying the threshold at the first pixel of a line.
- In the sign-off of ``make eco2-bench`` the twelve runs took 46 s together
  while the machine ran other jobs, over the 40 s that the sign-off command
  asks for, and the check passed. The 36 s above were measured with the
  machine nearly idle.

Release 2.0
===========

Release 2.0 is a full-layer revision, layout revision 3. Its sources contain
patches 0001 to 0006, applied in order, and the register change of revision
3 follows them: ``EDGE_THRESHOLD`` is a plain register again, with the reset
value 48, and ``ID`` reads 0x43475033 (interface notes, Release history of ID
and EDGE_THRESHOLD). make no longer applies the patches, and release 2.0 has
one layout and one sign-off configuration. The patches stay in this folder as
the record of releases 1.5 and 1.6. The two unit benches and their mutant
scripts moved to ``tb/unit`` and now run on the checkout itself (testbench
notes, Unit benches).

Release 1.6's four layouts rebuild from commit 68c660e, whose make still has
the ECO stages. Each final DEF must then have the checksum of run 034, and
the run record of run 034 (Release 1.6: four layouts and four whole
sign-offs from one make) gives their sign-off.

.. list-table::
   :header-rows: 1

   * - layout
     - sha256 of ``6_final.def``, first 16 digits
   * - release 1.4
     - 0f371ea57c19af8b
   * - ECO 1, release 1.5
     - 2a18a617943984ee
   * - spare stage
     - 7996d4d55744b35d
   * - ECO 2, release 1.6
     - b660436ea6fa95d2

The scripts of both ECOs and of the spare stage, which no later layout needs,
stay in ``eco/release-1.6`` at the paths they had in commit 68c660e: the make
includes (``eco/eco.mk``, ``eco/eco2.mk``, ``spare/spare.mk``), the layout and
picture scripts, the cone and exception scripts under ``scripts/``, the three
sign-off configurations under ``signoff/``, and the two unit benches and
mutant scripts as they ran on the ECOs. They run at that commit, from its
root, where its Makefile includes them. No make include or CI step of later
commits reads this folder.
