Design review
=============

The plan was reviewed before design work by reading and arithmetic, and a
second set of cases was raised against it later. Each finding that held is
listed here with the fix we made and the test or run that covers it. Where
the covering run still misses its target, the row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The far channel sink's insertion delay, estimated from typical delays
       at 3.2 ns, came to 4.7 to 5.3 ns at ss with the late derate, against
       3.6 ns.
     - serious
     - Trunk of strong inverter pairs, at most two buffer levels under a
       regional gate, leaf gates as the last level; new ss budget 3.36 ns
       derated.
     - Own clock table per region at ss on the routed layout (run 028):
       4.38 to 4.42 ns against 3.6 ns, still missed and listed as pending
       (5.49 to 5.53 ns in run 010, 4.54 to 4.58 ns in run 019, 4.47 to
       4.54 ns in run 023, 4.67 to 4.69 ns in run 026).
   * - R2
     - A channel 0 flop against a matcher flop with only the root shared gave
       0.71 to 0.88 ns of skew with OCV, against 0.6 ns.
     - serious
     - Trunk shared to the centre before it splits; nominal arrivals balanced
       to 0.3 ns; every gate output listed for the tree builder; our own
       padding step per region.
     - Own clock table with derates and shared-path credit (run 028):
       0.520 ns against 0.6 ns, nominal spread 0.244 ns (0.579 ns in
       run 010, 0.712 ns in run 017, 0.544 ns in run 019, 0.571 ns in
       run 023, 0.644 ns in run 025 before the whole gates were moved,
       0.549 ns in run 026).
   * - R3
     - With the cameras stopped and the channel regions closed, nothing woke
       a channel when its camera restarted, and the FIFO overflowed.
     - serious
     - FIFO pointers, synchronizers, not-empty flag and line-start detector on
       always-on leaves; ``cgp_phase`` opens a region from the not-empty flag.
     - Testbench runs ``stop`` (restart at random phases, mid-line and at a
       line start; register access from the idle state) and ``idle``.
   * - R4
     - The output unit in a gated region repeated its record when the region
       closed with ``rec_valid`` high.
     - serious
     - ``cgp_output`` on the always-on centre tap; a region closes only when
       its valid outputs are empty.
     - Testbench run ``backpressure`` with a scoreboard that takes each record
       once and an assertion that ``rec_data`` holds under back-pressure.
   * - R5
     - A 16-record FIFO could not drop a 64-record line whole, and waiting
       stalled the tracker.
     - serious
     - Records carry line, wire and count; the tracker never stalls; records
       not queued when the next line's records are ready are dropped and
       counted.
     - Testbench runs ``backpressure`` (64 wires, ``rec_ready`` low for 3,000
       cycles after records 0, 10, 16 and 63) and ``dense`` (24 wires).
   * - R6
     - Two free-running oscillators bring the line interval down to about
       2,047 cycles, so a unit taking 2,048 falls behind.
     - serious
     - Every unit finishes a line in at most 2,040 cycles; lines start from
       the detected ``line_start``; an overrun counter.
     - Testbench run ``fastcam`` (camera period 15.968 ns, ``OVERRUNS`` = 0)
       and ``FIGURE line_cycles`` in the workload run.
   * - R7
     - After a pause or a reset the extractors filtered against stale or
       random store contents, and the tracker used old hypotheses.
     - serious
     - Lists are withheld until two accepted lines follow a reset, camera
       reset or dropped line; active flags in flops; a new hypothesis writes
       all its words.
     - Testbench runs ``resets`` and ``stop``; gate-level simulation from
       random memory contents.
   * - R8
     - A core reset released near a ``clk_cam`` edge let two write sides leave
       reset a cycle apart, and the pairs matched different lines.
     - serious
     - One shared write-side reset synchronizer; line groups with a start
       window; the matcher checks the line numbers.
     - Testbench run ``skew`` (reset release swept across the camera period
       with skews of 0 to 3 cycles).
   * - R9
     - Every edge inside every window gave 4,352 matcher cycles at 16 edges.
     - serious
     - Bounded candidate loop, confirmation in parallel, capped point list;
       worst case per unit stated in the specification.
     - Testbench run ``dense`` with its cycle figure.
   * - R10
     - Port-1 tie-offs on the macros' outer edges could not be routed with
       the macros flush with the core edge.
     - minor
     - Core-to-die margin of at least 10 um.
     - Sign-off routing (no opens) and LVS on the routed layout (run 010).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Keeping only each edge's two strongest partners lost a weak wire
       whenever two stronger wires shared its window.
     - serious
     - Every in-window pair of equal polarity is a candidate, one per cycle;
       a candidate is confirmed by projecting it into cameras 1 and 3.
     - Reference model and testbench run ``dense``; a scene with three wires
       of strengths 200, 180 and 60 in one window.
   * - S2
     - A camera reset cleared running ``clk_core`` flops asynchronously.
     - serious
     - ``rst_cam_n`` is synchronized into ``clk_core`` in assertion and
       release and clears the read sides synchronously.
     - Testbench run ``resets`` (camera reset asserted in each cycle of a
       transfer between the clocks).
   * - S3
     - Matching and tracking started from the next ``line_start``, so the
       last two lines before a camera stop were never sent.
     - serious
     - Data-driven starts: matcher when all four lists arrive, tracker when
       the points are complete.
     - Testbench run ``stop`` (every record of the lines before the stop).
   * - S4
     - A line cut short was accepted, and later lines filtered against a row
       of mixed lines.
     - serious
     - A line is complete only with 1,024 pixels before its next
       ``line_start``; otherwise its group is dropped in every channel and
       the warm-up restarts.
     - Testbench run ``stop`` (one camera cut short mid-line).
   * - S5
     - Records waiting for the DMA had no storage that survived the next
       line's update.
     - serious
     - Two record slots per hypothesis, chosen by line parity, with a pending
       mask per parity; a slot freed in a line is not reused in that line.
     - Testbench run ``backpressure``.
   * - S6
     - Nothing combined the falling and rising edges of one wire, so a wire
       gave two records.
     - serious
     - Edges carry polarity, pairs need equal polarity, and opposite-polarity
       points within ``MERGE_WIDTH`` and ``MERGE_HEIGHT`` are merged into
       their centre.
     - Every scene (dark wires give both edges); a bright wire in the
       ``crossing`` case.
   * - S7
     - Found while designing the input unit: with two-stage synchronizers on
       both, the cleared write pointer could reach the read side a cycle
       before the synchronized camera reset, and a stale FIFO entry could be
       popped and open a line group.
     - minor
     - The write pointer crosses with three stages.
     - Testbench run ``resets`` (camera reset in each cycle of a transfer
       between clocks); the sign-off crossings check with three stages.

Review of the idle clock gates
------------------------------

The write-side gates of ``clk_cam`` and the leaf gates of the always-on
event registers change the clock architecture, so the changed plan was
reviewed again by reading, with the requirements and the plan alone, before
the layout was built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The gate adds a stage to ``clk_cam``. With the trunk at the 0.35 to
       0.41 ns/mm that the routed layouts measure, the planned 2.95 ns
       becomes 3.05 to 3.23 ns, against 3.0 ns.
     - medium
     - The camera arms end at their outer taps without a tap cell, and below
       the gate clkbuf_16 drives of up to twelve leaves take them directly,
       so the gate replaces two levels of the old distribution. Not enough:
       the unpadded floor was 3.04 ns. Each arm now takes two stages of
       about 1.3 mm in place of four of 650 um, and the global-route round
       pads the regions anew without passing the latest unpadded one
       (run 027).
     - Own clock table, ``clk_cam`` row and segments (run 028): 2.981 ns,
       met (3.279 ns in run 026); trials in runs 020 and 027.
   * - G2
     - The ``clk_cam`` skew budget, taken as that of ``clk_core``, gives
       0.54 to 0.57 ns with OCV on the camera path, against 0.5 ns.
     - medium
     - Padding per write side and per leaf net, as for ``clk_core``.
     - Own clock table, ``clk_cam`` skew with OCV (run 028): 0.406 ns.
   * - G3
     - All cameras stop in the middle of a line and restart with the tail of
       another line. Each channel counts 1,024 pixels before its next
       ``line_start`` and the group is accepted with the pixels of two lines.
       The channel regions also stay open while the line is unfinished, so
       idle power with cameras stopped mid-line is higher than the measured
       figure.
     - medium
     - A group that is still incomplete 2,048 core cycles (one line period)
       after it opened is now dropped (specification, Line acceptance), so
       a tail can no longer complete the stopped line. The second part does
       not hold by the RTL: a channel region's enable follows its FIFO, its
       pipeline and its link, which fall idle a few cycles after the pixels
       stop, and not the unfinished line. That part was read from the RTL
       and not measured.
     - Testbench run ``stop``, case line 39: tails after lines of 600 and
       300 pixels that would complete them, and ``LINES_DROPPED`` read across
       the limit, which must move between 2,047 and 2,064 cycles after the
       first ``line_start``. It failed on the earlier RTL, and with the limit
       set to 1,984, 2,112 or 3,072.
   * - G4
     - The plan said that the gate stays open after reset for as long as the
       synchronizers take to settle; the flop behind it holds it open for one
       cycle only.
     - low
     - The plan now gives the reason that one cycle is enough: either reset
       clears the read pointer within three ``clk_core`` cycles, before the
       write side leaves reset.
     - Testbench run ``resets``; own wake check (run 028).
   * - G5
     - "Opens on a camera reset" could be read as the raw ``rst_cam_n`` on a
       ``clk_core`` latch, which would be an unsynchronized crossing.
     - low
     - The plan names ``cam_clear``, the camera reset synchronized into
       ``clk_core``.
     - Sign-off crossings check.
   * - G6
     - If the six cycle figures were running counts, gating them on their
       strobe would freeze ``MAX_LINE_CYCLES``.
     - low
     - The plan states that they are the counts reported once at the end of a
       line with their valid strobe, and the running counts stay ungated.
     - Testbench runs ``workload`` and ``regs`` (``MAX_LINE_CYCLES``).
   * - G7
     - The plan did not say where the ``clk_cam`` reset synchronizer sits,
       ahead of every gate.
     - low
     - It hangs on a drive of its own at the root select and is padded up to
       the write sides.
     - Own clock table, ``clk_cam`` skew.

Cases that the review worked through and found to hold: the port valid into
the gate's latch (about 9.6 ns of the 16 ns period left), the first pixel
after idle, a restart in the cycle in which the gate closes, a stop with
data in the FIFO, the full flag on wake, each reset alone and both together
at 64 ns with the gate open or closed, a camera reset while the core side
reads, scan shift and capture, and the event registers seen at the ports and
registers.

ECO 1: counter clear (release 1.5)
----------------------------------

The clearing write of release 1.5 adds three hazards of its own. The change
and its tests are described in ``eco/README.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A clearing write in the cycle of an increment of the same counter
       could lose that cycle's event, or an ``OVERRUNS`` double increment,
       or a new ``MAX_LINE_CYCLES`` figure.
     - serious
     - The counter loads the increment of that cycle instead of 0 (2 for
       both overrun sources), and the maximum loads the figure of that
       cycle.
     - Counter clear unit bench, cycle-exact for each counter, each overrun
       source and both, and a figure above and below the old maximum;
       patched ``backpressure`` run sweeps clears across each counter's
       updates at the ports. New-logic mutants all killed (run 029).
   * - E2
     - A read of a counter meeting its clear could return a mix of the old
       and new value, or the clear could be taken for the read's data.
     - low
     - Reads and writes are separate four-phase accesses, so they never
       share a cycle. A read returns the count before or after the clear,
       never a mix.
     - Patched ``backpressure`` and ``regs`` runs: each clear is followed
       by a read of every status register against the model (run 029).
   * - E3
     - A clearing write that lands while core reset is asserted could be
       half taken, or acknowledged during the reset.
     - low
     - No access is made during core reset. A request still high when the
       reset ends is served as a new access and clears then.
     - Patched ``backpressure`` run: requests raised just before and during
       a core reset, ``reg_ack`` low through it, served after the release
       and read back (run 029).

Spare cells and ECO 2 (release 1.6)
-----------------------------------

The spare stage and the metal-only ECO 2 were planned together, and the
plan had a review of its own (S1 to S5). The hazards H1 to H4 are those of
any metal-only change on this block.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The new reset value 48 of ``EDGE_THRESHOLD`` changes the reset level
       of bits 6, 5 and 4. Bit 6 is a set flop and bits 5 and 4 reset flops,
       a metal change cannot swap them, and equivalence would find no
       matching register.
     - serious
     - The patch stores the three bits inverted. The flops keep type and
       reset level, the write data and every reader pass through an
       inverter, and the next scan flop's input stays on the stored bit.
     - Patched bench reads after each reset; own scan shift through every
       chain and equivalence with the patched synthesis on ECO 2's layout
       (run 033).
   * - S2
     - A copy of the patched synthesis's cones cannot be made of spares:
       the ``ID`` bits are folded into each read-data bit's mux, and ECO 2
       may add no cell.
     - serious
     - ECO 2 is a list of eight spare connections at named nets of the
       spare stage's database. The layout already decodes a read of
       address 0 (net ``_002025_``, found by random simulation), so one
       mux2 on each changed read-data D pin serves.
     - Equivalence with ECO 2's patched synthesis, its ``[frozen]`` goals
       and the mapping table (run 033).
   * - S3
     - Four whole sign-offs and their own checks in series take about
       200 minutes after the rebuild.
     - serious
     - ``make signoff`` runs them two at a time on seven threads each, once
       every layout is built. Each new stage was signed off whole once
       before the clean run.
     - Timings in the release record (run 034).
   * - S4
     - Holding the clock nets in the route setup that the base flow and
       ECO 1 share would rebuild releases 1.4 and 1.5 with other routes.
     - medium
     - Wires are held only in the new stages' own routing session, which
       reads their DEF after the edit. The base flow and ECO 1 are
       unchanged.
     - Release 1.4's and 1.5's final DEFs keep run 031's checksums, and both
       new stages pass the ``[frozen]`` clock tree check (run 034).
   * - S5
     - With li1 under ``layers``, the first spare pin that ECO 2 connects
       gains an mcon on li1 and the ``[frozen]`` check fails.
     - serious
     - ``base_layers`` holds the cells and fill, and only met5 and via4
       stand under ``layers``.
     - ECO 2's ``[frozen]`` check (run 033).
   * - H1
     - A register whose reset value changes in metal: a scan unload after
       reset shows the stored pattern, not the register's value, and a
       reader left on the stored bit would see the complement.
     - serious
     - The interface notes give the scan pattern (bits 6 to 4 inverted).
       ECO 2 moves every reader but the hold mux and the scan path to the
       new inverter, found by tracing the stored net and its buffers.
     - Equivalence of every reader register (the four channels' threshold
       flops, the read data), patched bench reads, own scan shift (run 033).
   * - H2
     - A metal-only route breaks an antenna rule and no diode can be added.
     - serious
     - Routes are short, since each function takes its nearest spare
       (146 um at most in ECO 2). The router may change layers, and every
       cluster holds two spare diodes. The routing session stops on any
       antenna violation.
     - Antenna check of the routing session and the sign-off's antenna
       check on both layouts (runs 032, 033).
   * - H3
     - A spare or its tie net next to a clock net couples into it, and
       ``clk_cam`` has 19 ps left on its insertion.
     - serious
     - Cluster centres keep 20 um and every spare 5 um from the trunks'
       wires, which a blockage of their spacing surrounds while routing.
       No clock net is rerouted, since every net but the changed ones is
       held.
     - ``scripts/spare_plan.py --measure`` fails a spare nearer than 5 um
       (6.1 um at least as built); own clock tables before and after both
       stages; ``[frozen]`` clock tree (runs 032, 033).
   * - H4
     - A change needs more spares of one type than the nearest clusters
       hold: ECO 2 needs six inverters, and a cluster holds four.
     - medium
     - The mapping takes the nearest free spare of each type one at a
       time, so it draws on the next clusters, and stops (FLW-972) when a
       type runs out. Timing decides whether the farther spare serves.
     - ECO 2's mapping drew its inverters from three clusters, 29 to 109 um
       from their logic, and met timing (run 033).

Release 2.0 (layout revision 3)
-------------------------------

The full-layer revision folds both ECOs into the sources, places the spare
cells in the base flow and moves the core against the west edge. Its plan
had a review of its own (V1 to V5), and R1 to R5 are the hazards of the
revision itself.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - ECO 1's unit bench expects ``ID`` 0x43475031 and ECO 2's 0x43475032,
       and ECO 2's checks the complement storage of ``EDGE_THRESHOLD``, so
       both fail on the folded sources, and 88 of ECO 2's 100 mutants
       replace text that no longer exists.
     - serious
     - Both benches are rewritten for revision 3 and plain storage and run
       in CI (``make unit``). The threshold mutants are a new list of 116
       on the ``ID`` and ``EDGE_THRESHOLD`` lines as they stand, and the
       inversion mutants are retired with a note.
     - ``make unit`` in CI; ``make unit-mutants`` in ``make signoff``
       (39 of 39 and 116 of 116 killed in run 036).
   * - V2
     - The first clock levers planned had been tried (one level fewer in
       run 018, capped padding in run 027), and a budget from the Liberty
       tables repeated the last budget's error (0.3 ns/mm of trunk against
       0.37 to 0.39 measured).
     - serious
     - The tried levers are dropped. The three untried ones get one trial
       each at global routing, and the clock plan's budget is built from
       the measured segments.
     - Run 035: the core against the west edge is kept (0.09 ns), one stage
       per arm and paired stages are dropped with their causes.
   * - V3
     - Spares routed like any other net lose their metal-only access: run
       032 found 635 of 705 spares under met1 signal wires, and a route
       with every other net held stopped at 255 spare pins.
     - serious
     - The tie nets are held out of the main routing and routed last,
       rather than first, with met1 blocked over each spare until then.
       See R3.
     - See R3.
   * - V4
     - The locked scan bench ties both resets high, so no run shows the
       flops' reset values in a scan unload, and editing that bench fails
       the lock check. The stored pattern of ``EDGE_THRESHOLD`` after reset
       (0x040 in release 1.6, 0x030 in revision 3) was seen by no run.
     - medium
     - A bench of its own resets the block in test mode for 64 ns, unloads
       every chain and compares each flop with its reset level from the
       synthesis netlist, and the settings registers with the register map.
     - ``make own-scan-reset``: fails on release 1.6's layout
       (``EDGE_THRESHOLD`` unloads 0x040 against 0x030) and passes there
       against 0x040; passes on release 2.0's layout with 0x030 (run 036,
       1,891 flops compared).
   * - V5
     - The locked bench and cases moved with release 2.0, so ``make
       signoff`` at commit 68c660e fails its lock check in this workspace,
       and the README's claim that it gives release 1.6 would not repeat.
     - medium
     - The README says that release 1.6's four layouts rebuild from
       68c660e with run 034's DEF checksums, and that run 034 records their
       sign-off.
     - Run 034's record (checksums and verdicts).
   * - R1
     - A patch folded out of order or in part leaves the sources between
       two releases, which no configuration signs off.
     - serious
     - The six patches are applied in order by ``patch``, which stops on a
       rejected hunk, in a commit of their own. The tree is then compared
       file by file with release 1.6's patched copy before the register
       change of revision 3 goes in.
     - Run 035: the sources differ from the copy only in the storage of
       ``EDGE_THRESHOLD`` and the ``ID`` value; the lock check in CI.
   * - R2
     - A register whose stored form changes between layout revisions
       (``EDGE_THRESHOLD``: 0x040 stored for 48 in release 1.6, 0x030 in
       2.0) breaks a test program or a scan pattern that expects the old
       form.
     - serious
     - The interface notes give ``ID``, the reset value and the scan
       unload of every release. The unit bench checks the stored value,
       and the own bench unloads it from the layout.
     - ``make unit`` (CI) and ``make own-scan-reset`` in run 036.
   * - R3
     - Spare pins covered by signal wires: spares placed on a routed
       layout, or before routing with nothing keeping met1 off them, end
       under met1 signal wires that a metal-only fix must hold. Release
       1.6's layout with the spares dropped in had 648 of 705 covered and
       262 pins without an access point.
     - serious
     - The spares are placed before detailed placement with a free site on
       either side. From global routing to the end of the routed ECO, met1
       is blocked over each spare between its rails and the tie nets are
       held out. met3 and met4 are blocked 5 um round each spare, to keep
       the trunks off. The tie nets are then routed last with every other
       net held.
     - ``make own-spares`` (every spare pin routed with every other net
       held): 1833 of 1833 pins in run 036. It failed on both bad inputs: release
       1.6's layout with spares dropped in, and a met1 wire laid across one
       spare.
   * - R4
     - A trunk net with two drivers, which no repair accepts and sign-off's
       structure check refuses unless listed.
     - medium
     - Not built in release 2.0. Paired stages were tried with the second
       inverters joined after the last repair.
     - Run 035, trial T3: sign-off's structure check listed the nine nets.
   * - R5
     - The core's offset in the die moves every pin on the north and south
       edges 146 um west of its release 1.6 place, and leaves 303 um of
       the die's east end empty.
     - medium
     - The die and the west-edge pins are unchanged. The integration notes
       give the new pin places, and the hand-off LEF is written from the
       release layout. The floorplan check holds every margin at 10 um or
       more.
     - ``make check-floorplan`` in CI; ``make handoff`` of run 036.

Release 2.1 (layout revision 4)
-------------------------------

Three defects of release 2.0 are mended in one change (D1 to D3). D4 was
found while the hand-offs of the chain were checked for the same sum as D1;
release 2.1 left it open, and release 2.2 mends it. D5 is the layout
weakness of release 2.0 that failed revision 4's first layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - At ``EDGES_PER_LINE`` = 24 the tracker still updates a full line when
       the next line's empty point list ends, so it flags an overrun and
       discards that line's 64 records. The matcher and tracker of one line
       take up to 40 + E + matcher + tracker cycles after its last pixel,
       more than one line period from E = 21.
     - serious
     - The matcher enters its merge, which sends the points, only while the
       tracker is idle. The specification's Schedule section gives the sum
       and the wait, which counts in the matcher's figure.
     - ``make rate`` (CI): the locked bench at E = 24 on the rate case. It
       failed before the mend (``OVERRUNS`` 1, line 8's 64 records missing)
       and passes after it. Rate mutants (8 of 20 killed by it).
   * - D2
     - ``reg_rdata`` and ``reg_ack`` were launched on the same ``clk_core``
       edge, with the read data register behind the bank's leaf gate and
       both ports bounded to 12 ns, so an asynchronous host could take the
       previous access's data.
     - serious
     - A read raises ``reg_ack`` one cycle after ``reg_rdata``, and the
       constraints bound ``reg_rdata`` to 8 ns, which leaves it settled at
       least 3.4 ns before ``reg_ack`` at the pins. Writes keep their
       latency, so a clear held through a core reset is still served
       within five edges.
     - ``make regport`` (CI): 381 of 728 reads failed before the mend, none
       after it. Rate mutants (11 of 20 killed by it). The 8 ns bound is
       timed by sign-off.
   * - D3
     - ``constraints/flow.sdc`` was read by no step, and its comments and
       exceptions disagreed with the design.
     - medium
     - Deleted. The flow notes describe only the two SDC files that the
       flow reads.
     - Run 008 keeps the trial.
   * - D4
     - A camera that pauses part-way through a line and completes it late
       brings the next line's lists about 1,390 cycles after its last
       pixel. At E = 22 to 24 the matcher can still be busy (1,447 to 1,609
       cycles); it took the headers only while idle, so the next line was
       counted in ``OVERRUNS`` and its records lost.
     - serious
     - Release 2.2: each channel holds an accepted list, header and
       conversion, until the matcher is idle (the matcher's
       ``lists_open`` flop). The specification's Link and Schedule
       sections give the wait, at most about 220 cycles at E = 24, and
       show that waits do not add up.
     - ``make pause`` (CI): the locked bench at E = 24 on the pause case,
       five pauses, two at the latest pixel time. It failed before the
       mend (``OVERRUNS`` 4, lines 5, 8, 10 and 13 missing) and passes
       after it, with a longest wait of 196 cycles. Rate mutants (13 of 20
       killed by it, all nine of the list wait among them).
   * - D5
     - In shift mode ``scan_clk`` reached the core root select through a
       string of repair cells behind its port buffer, which the tree step
       removed only in front of the camera select. In release 2.0 it made
       the core registers 0.94 ns late. On revision 4's first layout it
       failed the shift port skew (1.55 ns against 1.2), and the ECO's
       shift round padded camera-to-core D paths with 4.5 ns of hold cells,
       which failed functional setup by 1.49 ns.
     - serious
     - The tree step removes the strings in front of both selects and joins
       the core select to the port buffer's output.
     - Run 037 (both failures), run 038 (shift port skew 0.232 ns,
       functional setup +0.760 ns at ss).

Release 2.2 (layout revision 5)
-------------------------------

Release 2.2 mends D4 and makes no other change to the design. Its first
layout (run 040) signed off, but global placement spread its cells over the
whole band and took ``clk_cam`` over its insertion target. Global placement
is no longer routability-driven (run 041; the flow notes, Placement). Each
hand-off of the chain was checked again for a line that ends late but in
time, by the specification's Schedule figures at E = 24 and by the pause
run, whose lines 7 and 12 end at the latest pixel time that is accepted.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - hand-off
     - finding
     - covered by
   * - extractor
     - The paused line's region may close during the pause and reopens with
       the next pixel. The rest of the line ends before the camera's next
       ``line_start`` (the generator refuses a case that overlaps them), and
       the next list is copied at least 1,366 cycles after the paused one,
       when the held list has long been sent. No change.
     - ``make pause``
   * - ray lookup and link
     - D4: the list now waits in its channel for the matcher, at most about
       220 cycles at E = 24, with the region open. The held list and the
       line number stay until the channel's next list is complete.
     - ``make pause``, rate mutants
   * - matcher
     - D4: a list sent on ``lists_open`` always finds the matcher idle, so
       no header is late. A line that waited starts E + 11 cycles after the
       matcher's previous line ends.
     - ``make pause``
   * - tracker
     - The merge waits for an idle tracker (D1). A line that waited reaches
       its merge later, so its wait for the tracker can only be shorter.
     - ``make pause``, ``make rate``
   * - record hand-off
     - Line n's records are handed off beside the tracker's update of line
       n+1, which a wait only delays. ``RECORDS_DROPPED`` stays 0 with
       ``rec_ready`` high.
     - ``make pause``
