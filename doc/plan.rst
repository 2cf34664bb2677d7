Godetia-CGP specification
=========================

Godetia-CGP measures the stagger and height of overhead contact wires from
four roof-mounted line cameras that look up at the wires. Each camera line is
reduced to a short list of subpixel edges, each edge becomes a ray through its
camera's ray table, rays of cameras 0 and 2 (pair A) are triangulated into wire
points, and a point is kept only when cameras 1 and 3 (pair B) see it too. A
tracker follows up to 64 wires through crossings and overlaps and sends one
64-bit record per wire per line to the processor's DMA.

The block is one flat level, ``godetia_cgp``, in sky130hd with nine
sky130 SRAM macros, clocked at 83.33 MHz (``clk_core``) with a 62.5 MHz camera
clock (``clk_cam``) on the FIFO write sides only. What is seen at the ports and
registers is specified in the interface notes; this document gives the
function, the schedule, the clocks and resets, and the physical plan.

Parameters and formats
----------------------

``EDGES_PER_LINE`` (E below) is a parameter of the top module, legal from 12
to 24. It sets the length of each extractor's edge list, the link, the
matcher's lists and comparators and the tracker's point comparators. It is set
once from the first synthesis (see `Size`_).

All numbers are two's complement where signed. ``>>>`` is an arithmetic shift
(rounds towards minus infinity) and ``/`` on non-negative integers truncates.

.. list-table:: Formats
   :header-rows: 1

   * - item
     - bits
     - fields
   * - pixel
     - 8
     - unsigned intensity
   * - edge
     - 25
     - polarity (1), strength (10, unsigned), position (14, unsigned, 1/16 pixel)
   * - ray-table entry
     - 32
     - [31:12] slope base (signed, LSB 2^-16), [11:0] slope step (signed, LSB 2^-16)
   * - ray
     - 32
     - [31] polarity, [30:21] strength, [20:0] slope (signed, LSB 2^-16)
   * - point
     - 33
     - [32] merged, [31:16] lateral position X (signed, mm), [15:0] height H (unsigned, mm)
   * - record
     - 64
     - see `Records`_

Function
--------

Input unit
~~~~~~~~~~

Each camera delivers 1,024 pixels per line, one per ``clk_cam`` cycle while
``camK_valid`` is high, with ``camK_line_start`` high on the first pixel. The
write side stores the pixel and the line-start flag in a 16-entry flop FIFO
with Gray pointers. The read side, on ``clk_core``, hands one entry per cycle to
the extractor. A full FIFO drops the incoming pixel, so the line arrives short
and is dropped (see `Line acceptance`_). After a reset the write side stores
nothing until it sees a pixel with ``line_start``.

The write side runs on a clock gate of its own (see `Clock regions`_). The
gate opens in the cycle in which a valid pixel arrives at the port, and it
closes once the pixel register is empty and the read pointer, synchronized
into ``clk_cam``, equals the write pointer. The FIFO is then empty, and the
read pointer changes only on a pop, which an empty FIFO never gives, or on a
reset, which clears the copy behind the gate as well. The synchronized read
pointer held behind the closed gate therefore stays true, and the write side
wakes with a correct fill count. The gate is also open while the write side's
reset is held and in the first cycle after it. By then the read pointer is
already 0, since either reset clears it within three ``clk_core`` cycles and
the write side leaves reset two ``clk_cam`` edges after the 64 ns minimum.

Edge extractor
~~~~~~~~~~~~~~

The extractor of camera k keeps the two previous lines in its 512x32 line
store (four pixels a word, pixel 4w+i in bits 8i+7 to 8i, one 256-word row a
line). While line n streams in, with ``a`` = line n-2, ``b`` = line n-1 and
``c`` = line n:

1. ``col[x] = a[x] + 2*b[x] + c[x]`` (10 bits) for x = 0 to 1023.
2. ``G[x] = col[x+1] - col[x-1]`` (11 bits, signed) for x = 1 to 1022;
   ``M[x] = |G[x]|`` (10 bits).
3. x is a candidate, for x = 2 to 1021, when ``M[x] >= T``,
   ``M[x] > M[x-1]`` and ``M[x] >= M[x+1]``. T is the ``EDGE_THRESHOLD``
   register. The candidate's polarity is 1 when ``G[x] > 0``, its strength is
   ``M[x]``.
4. Subpixel position. ``num = M[x+1] - M[x-1]`` (signed),
   ``den = 2*(2*M[x] - M[x-1] - M[x+1])`` (at least 2),
   ``q = (16*|num|) / den`` (0 to 8), negated when ``num < 0``.
   The position is ``16*x + q``.
5. The list keeps the E strongest candidates. Of equal strengths the lower
   position is kept. The list is in increasing position order. In hardware a
   candidate enters a full list only if it is stronger than the weakest entry,
   and the weakest entry of equal strengths with the highest position leaves.

The list of line n therefore describes the centre line n-1, and is labelled n.
An extractor gives an empty list, and nothing is sent downstream for that line,
until lines n-2 and n-1 were both accepted (see `Line acceptance`_) since the
last core reset, camera reset or dropped line. Its store holds older or random
data until then.

Ray lookup
~~~~~~~~~~

For each edge of an accepted line, in list order, the ray unit reads entry
``k = position[13:6]`` of its camera's 256x32 ray table and interpolates with
``t = position[5:0]``::

    slope = sext21(base) + ((step * t) >>> 6)

The ray is ``{polarity, strength, slope}``. The table is written by software
through the register port (`Registers`_); its contents are random after power-up.

Link
~~~~

Each channel sends its rays to the matcher over a registered, valid-only link
(no back-pressure): one header word ``{line[15:0], 11'b0, count[4:0]}`` with
``header`` set, then ``count`` ray words in list order. The outer channels'
links have a register stage at least every 1.2 mm. A list with no edges still
sends its header. An accepted list is sent, and its ray lookup starts, only
while the matcher is idle: the matcher drives one flop, ``lists_open``, high
while it is idle and not starting a line, and each channel holds its accepted
list until its copy of that flop is high. The matcher leaves its idle state
only with all four lists of one line, so a list sent on ``lists_open`` always
finds it idle.

Matcher
~~~~~~~

The matcher starts when the headers of all four lists of one line have
arrived and carry the same line number, at most 40 + E core cycles after the
last pixel of the line reached the last camera's pins, or, where the lists
waited for the matcher (see `Schedule`_), E + 11 cycles after it ended the
previous line. A list of another line number is a fault; the line is dropped
and counted as an overrun.

1. Candidates. For every pair (i, j), i over camera 0's list and j over camera
   2's list in list order (i outer), with equal polarity:
   ``d = s0[i] - s2[j]`` (22 bits). The pair is a candidate when
   ``max(DISP_MIN, 1) <= d <= DISP_MAX``.
2. Confirmation. ``p1 = s0[i] - ((RATIO_1 * d) >>> 16)`` and
   ``p3 = s0[i] - ((RATIO_3 * d) >>> 16)`` predict the slopes in cameras 1 and
   3. The candidate is confirmed when camera 1's list holds an entry of equal
   polarity with ``|s1[e] - p1| <= SLOPE_TOL`` and camera 3's list holds one
   with ``|s3[e] - p3| <= SLOPE_TOL``. The first 2E confirmed candidates, in
   candidate order, are kept; the rest are counted in ``POINTS_DROPPED``.
3. Triangulation. ``Hr = (BASELINE_A << 16) / d``, saturated to 65,535.
   ``Xr = (s0[i] * Hr) >>> 16``. ``X = Xr + X_OFFSET`` (signed) and ``H = Hr + H_OFFSET`` (unsigned),
   each saturated to its 16-bit range.
4. Merge. A dark wire against the sky gives a falling and a rising edge, so
   opposite edges of one wire are merged into its centre. In list order, each
   point P[i] not yet consumed looks for the first later point P[j] not
   consumed with the other polarity, ``|X[i]-X[j]| <= MERGE_WIDTH`` and
   ``|H[i]-H[j]| <= MERGE_HEIGHT``. If found, the output point is
   ``((X[i]+X[j]) >>> 1, (H[i]+H[j]) >> 1)`` with ``merged`` set, and P[j] is
   consumed. Otherwise P[i] is output unchanged.
5. The first E output points, in order, go to the tracker. Later ones are
   counted in ``POINTS_DROPPED``.

A line's point list may be empty; the tracker still runs for it.

Tracker
~~~~~~~

The tracker holds 64 hypotheses, eight words each in its 512x32 store
(hypothesis h in words 8h to 8h+7), and 64 active flags in flops that reset
clears. Tracker arithmetic on X, H and velocities is modulo 2^16, except that
differences and costs are computed at full width.

For each line with a point list (points k = 0 to m-1):

1. Predict every active hypothesis: ``Xp = X + VX``, ``Hp = H + VH``.
2. Gate and cost: point k is in hypothesis h's gate when
   ``|X[k]-Xp| <= GATE_X`` and ``|H[k]-Hp| <= GATE_H``; its cost is
   ``|X[k]-Xp| + |H[k]-Hp|``. Each hypothesis chooses the point of least cost
   in its gate (the lowest k of equal costs).
3. Conflicts. A point chosen by several hypotheses goes to the one of least
   cost (the lowest h of equal costs); the others coast. This is what carries
   two wires through a crossing or an overlap.
4. Update. A hypothesis that owns point k: ``eX = X[k]-Xp``,
   ``X = Xp + (eX >>> 1)``, ``VX = VX + (eX >>> 2)``, and the same for H;
   ``MISSES`` clears. A hypothesis without a
   point coasts: ``X = Xp``, ``H = Hp``, ``MISSES`` counts up, and the
   hypothesis is dropped when ``MISSES > MAX_MISS``.
5. New wires. Each point that no hypothesis owns, in point order, starts a
   hypothesis in the lowest slot that was inactive when this line's update
   began, with ``X``, ``H`` of the point, zero velocities and ``MISSES``, and all
   eight words written. A point that finds no such slot is counted in
   ``TRACKER_FULL``.
6. Records. Every hypothesis active after the update gives one record, in slot
   order. A new hypothesis has ``new`` set and ``matched`` clear, a coasting
   one has both clear, and ``merged`` is that of the point it took, and 0 for
   a coasting one.

The tracker runs only for lines that reach the matcher, so no hypothesis
coasts through warm-up or dropped lines.

Records
~~~~~~~

.. list-table:: Record (``rec_data``)
   :header-rows: 1

   * - bits
     - field
   * - 63:48
     - line number
   * - 47:42
     - wire number (hypothesis slot)
   * - 41:35
     - record count of this line (0 to 64)
   * - 34:19
     - X, signed mm
   * - 18:3
     - H, mm
   * - 2
     - matched on this line
   * - 1
     - new on this line
   * - 0
     - its point was merged

Output unit
~~~~~~~~~~~

The output unit sends records on ``rec_`` with valid and ready from a
16-record FIFO. DMA back-pressure never stalls the tracker. When the records of
line n are ready, even where line n has no records, any record of line n-1
that is not yet in the FIFO is dropped and counted in ``RECORDS_DROPPED``, and the records of line n enter the
FIFO in slot order as it drains. The records received of one line are
therefore a prefix, in slot order, of the line's records, and each carries the
line's full count.

Line acceptance
---------------

``cgp_phase`` numbers the lines and starts each line's work from the detected
``line_start``, never from a free-running count.

- A line group opens at the first ``line_start`` that reaches a FIFO head while
  no group is open, and takes the next line number (16 bits, from 0 after core
  reset, counting every group).
- Each channel's ``line_start`` that reaches its FIFO head within
  ``LINE_WINDOW`` core cycles (reset value 85, about 64 ``clk_cam`` cycles) of
  the first joins the group. A skew of at most ``LINE_WINDOW`` - 4 cycles
  always joins and one of at least ``LINE_WINDOW`` + 4 never does.
- The group is accepted when all four channels joined, each of the four lines
  was complete (1,024 pixels before its next ``line_start``), and no channel
  started its next line before the last of the four was complete. Otherwise it
  is dropped in all four channels and in the matcher, and counted in
  ``LINES_DROPPED``. A dropped group restarts every extractor's count of
  accepted lines.
- A group that opens more than 3,072 core cycles (one and a half line
  periods) after the previous group restarts the warm-up count too, because
  after a pause the stores still hold the lines from before it.
- A group that is not joined by all four channels when its window ends is
  dropped and closed, so a late ``line_start`` opens a group of its own.
- A group that is still incomplete 2,048 core cycles (one line period) after
  it opened is dropped and closed. A whole line takes about 1,365 core cycles,
  so only a line that stopped part-way reaches the limit. A line counts as
  complete once its last pixel has passed the extractor's 16-cycle pipeline.
  At the pins, a group whose last pixel comes at most 2,028 core cycles after
  its first ``line_start`` completes in time, and one whose last pixel comes
  2,038 or more cycles after is dropped. Without it, a camera
  that stops in the middle of a line and comes back in the middle of another,
  without ``line_start``, would complete the stopped line with the other
  line's tail.
- Pixels beyond the 1,024th of a line are ignored.
- A camera reset drops the partial line of every channel.

Schedule
--------

Work is data-driven. Extraction runs as the pixels arrive. The ray lookup
starts when the group is accepted and the matcher is idle; the matcher when
all four lists have arrived; the tracker when the matcher's point list is
complete; the record hand-off when the tracker's update ends. The tracker takes a point list only
while it is idle, so the matcher holds its merge, which sends the points,
until the tracker has finished the previous line. So the last lines before a
camera stop are finished and sent, and the regions then close.

A line arrives at most every 2,048 core cycles (24.58 us, 40.7 kHz). Two
oscillators of 50 ppm and one cycle of synchronizer jitter bring the detected
interval down to about 2,047, so every unit finishes a line in at most 2,040
core cycles.

.. list-table:: Worst-case core cycles per line
   :header-rows: 1

   * - unit
     - cycles
     - at E = 12
     - at E = 24
   * - extractor (1,024 pixels at the camera rate, plus pipeline)
     - 1,366 + 16
     - 1,382
     - 1,382
   * - ray lookup and link (3 more with a table access waiting)
     - E + 8
     - 20
     - 32
   * - matcher (E^2 pair cycles, 16 per triangulated candidate, merge)
     - E^2 + 32E + M + 38
     - 612
     - 1,545
   * - tracker (search, new wires, 64 updates of 9 cycles)
     - 714 + E + log2(E)
     - 730
     - 743

M is the merge's cycle count for 2E points. Point i, counting from 0, takes
one cycle for each block of eight store entries, from the block that holds
entry i + 1 to the last block, and at least one cycle. M is 46 at E = 12, 159
at E = 22 and 163 at E = 24, so at E = 22 the matcher's 1,385 cycles are the
largest of the four figures. The triangulation divides one bit per cycle, so
the matcher is the unit that grows fastest with E.

The units overlap, so a line's work ends later than any one figure. The
tracker finishes line n at most 40 + E + matcher + tracker cycles after the
line's last pixel, 1,394 at E = 12 and 2,352 at E = 24. From E = 21 this is
more than one line period, and the matcher of line n+1 may then wait, at
most 305 cycles after that line's last pixel at E = 24, before its merge.
The wait counts in the matcher's figure, which stays below the table's value
because the merge that follows takes only M cycles. The record hand-off of
line n runs beside the tracker's update of line n+1 and reads the store in
the cycles that the update leaves free.

The matcher takes a line's lists only while it is idle, and each channel holds
an accepted list until then (see `Link`_). The matcher is idle at most B
cycles after a line's last pixel, with B = 40 + E + E² + 32E + M + 38: 664 at
E = 12 and 1,609 at E = 24, a wait for the tracker included. Without pauses
the next line's last pixel comes at least 2,047 cycles after that pixel, and
its lists never wait. A camera that pauses part-way through a line can
complete it up to 2,028 cycles after its group opened, and the next line's
last pixel can then come about 1,390 cycles after the paused line's. From E =
22 the next line's lists may then wait for the matcher, at most B - 1,390
cycles: about 60, 140 and 220 at E = 22, 23 and 24 (196 in the pause run of
the own checks, ``make pause``, whose lines 7 and 12 end at the limit). Such a
line starts in the matcher E + 11 cycles after the matcher ended the paused
line, and all its later work comes later by its wait, so the tracker finishes
it at most 2,352 + 220 = 2,572 cycles after its last pixel at E = 24. Waits do
not add up: the last pixels of lines n and n+2 are at least
2 x 2,047 + 1,364 - 2,028 = 3,430 cycles apart, more than 2B, so the matcher
is idle at least about 210 cycles before the lists of the line after a waiting
line arrive. A waiting list and its line number stay in the channel until the
channel's next list is complete, at least 1,366 cycles after its own, and the
channel's region stays open while it waits.

``MAX_LINE_CYCLES`` holds the most cycles any unit spent on one line since
reset, and the workload test prints it as ``FIGURE line_cycles``. An
extractor's figure counts the cycles in which its region runs, so a pause in
its camera's line is left out. This holds after dropped lines too, because
their lists are released at once (see `Clock regions`_). In the drops run,
where lines that stop part-way after dropped lines are completed by their
cameras' tails after the stop, ``MAX_LINE_CYCLES`` ends at 1,388 (run 042).
The matcher's figure counts from the cycle in which its four lists are
complete, so a list's wait for the matcher is not counted anywhere; the ray
lookup reports no figure. The table holds for lines without pauses; a pause
can add a few cycles to its extractor's figure (up to 1,391 in the pause case
at E = 22, run 040's record).

A unit that is still busy with line n when line n+1 reaches it drops line n+1
and counts it in ``OVERRUNS``. No port stimulus that the specification allows
reaches an overrun path at any E: each channel holds its list until the
matcher is idle, all four lists of a line carry one line number, and the
tracker is sent a list only while it is idle. The overrun paths and the
mismatch check stay as a guard against a faulty camera link.

Registers
---------

The register map is in the interface notes. Each unit copies the settings it
uses when it starts a line, so a write while a unit works on a line takes
effect from that unit's next line.

Clocks, resets and crossings
----------------------------

``clk_core`` and ``clk_cam`` each pass a ``cgp_clock_mux`` at their pin that
selects ``scan_clk`` when ``test_mode`` is 1; ``test_mode`` changes only with
clocks stopped. The only crossings are:

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - FIFO write pointer, Gray, ``clk_cam`` to ``clk_core``
     - three-stage synchronizer
   * - FIFO read pointer, Gray, ``clk_core`` to ``clk_cam``
     - two-stage synchronizer
   * - FIFO words
     - qualified by the synchronized write pointer
   * - ``reg_req`` into ``clk_core``
     - two-stage synchronizer
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - qualified by the synchronized ``reg_req``
   * - ``rst_core_n`` into ``clk_cam``, ``rst_cam_n`` into ``clk_core``
     - reset synchronizer, one for each direction

Resets:

- ``rst_core_n`` is asserted asynchronously and released through a
  ``cgp_reset_sync`` on ``clk_core``. It clears all core logic and, through
  the shared ``clk_cam`` reset synchronizer, the four FIFO write sides. It
  does not clear the SRAMs.
- ``rst_cam_n`` clears the four write sides asynchronously and is released
  through the same ``clk_cam`` synchronizer, so all four write sides leave
  reset on one ``clk_cam`` edge. In ``clk_core`` it is synchronized in both
  assertion and release and then clears the four read sides and every partial
  line synchronously, so no running core flop is cleared asynchronously by the
  camera reset. Matcher, tracker, output unit and registers keep running.
- The write pointer crosses with three stages, one more than the camera
  reset, so a camera reset always reaches the read side (which then ignores
  the FIFO) no later than the cleared write pointer. With two stages each,
  the two could resolve a cycle apart and a stale entry could be popped.
- A line that was accepted before a camera reset is still converted and sent.
- Each reset must be held low for at least 64 ns (four ``clk_cam`` and five
  ``clk_core`` cycles), which covers both synchronizers and the FIFO pointers.
- In test mode the reset synchronizers are bypassed.
- No port accepts a transfer while the logic behind it is in reset:
  ``rec_valid`` and ``reg_ack`` are low, and pixels are ignored.
- A write side restarts only at a ``line_start`` after both resets have ended.
  After the later of the two resets rises, at least 1 ns clear of a
  ``clk_cam`` edge, the write sides ignore the pixels of the first two rising
  ``clk_cam`` edges and take pixels from the third.

Clock regions
-------------

Six regional gates (``cgp_clock_gate`` around sky130_fd_sc_hd__sdlclkp, SCE on
``scan_en``) serve the four channels, the matcher and the tracker. The output
unit, the register block and ``cgp_phase`` sit on the always-on centre tap.
The FIFO write-pointer synchronizers, not-empty flags and line-start
detectors sit on always-on leaves of their channel tap, and the read pointers
on a leaf gate there that opens on a pop, on the camera reset as synchronized
into ``clk_core`` (``cam_clear``) and while the core reset is held. The
``reg_req`` synchronizer on always-on leaves at the centre. The reset
synchronizers sit on always-on leaves too, of the channel tap nearest to
where the placer puts them: between the west pins and the centre, on
channel 0's tap in run 018.

``cgp_phase`` drives each regional enable from one flop beside its gate:

- channel k: FIFO not empty, a line being extracted or converted, a list held
  for the acceptance decision or waiting for the matcher, or a ray-table
  access;
- matcher: an accepted line on its way or the matcher busy;
- tracker: a point list waiting or the tracker busy, or records of its last
  line not yet handed to the output FIFO.

A region is enabled one cycle before its first use and closed only when every
valid output that it launches is empty. No port is driven from a region that
can be closed. A dropped group releases the held lists of its channels with
the decision, and a line that ends in a group that was already dropped
releases its list as it ends, so a channel's region does not wait for the next
accepted line to close.

``clk_cam`` has one gate for each FIFO write side, at that channel's
``clk_cam`` tap, with the storage rows' leaf gates below it. Its enable is the
port's ``camK_valid``, a flop behind the gate that stays set while a pixel or
a pointer update is still pending, and the write side's reset. The port's
input delay of 7.2 ns leaves 8.8 ns to the gate's latch, which closes at the
rising edge.

Inside the always-on parts, registers that change only on an event sit on
leaf gates of their own: the six cycle figures (the count of cycles that each
extractor, the matcher and the tracker reports once at the end of its line,
with its valid strobe), the merge candidate and the maximum of ``cgp_phase``,
its line number and decided line number, and each channel's read pointer. The
running counts themselves stay in their units. A gate in front of a reset flop is also open while its
reset is held, so that the flop sees the reset in simulation too.

Size
----

The requirements estimate 38,000 standard-cell instances. The first
synthesis showed that no legal edge count comes near that figure: the
smallest, E = 12, gave 51,046 logic cells, against 59,243 at 16 and 76,004 at
24 (run 001). We therefore plan the block at 51,000 cells with E = 12, and the
sign-off size check allows 1.5 times that figure.

Floorplan
---------

The die is a 5:1 strip with its long axis east-west, the processor subsystem
to the north and the camera receiver to the south. We size the core for 45%
utilization counting cells and macros:

- macros: five 512x32 (683.10 x 416.54 um) and four 256x32
  (479.78 x 397.50 um), 2.186 mm2;
- cells: 0.55 mm2 in the 12-edge synthesis before scan;
- core: (2.186 + 0.55) / 0.45 = 6.09 mm2, 5435.36 x 1120.64 um in 412 rows;
- die: five times its height of 19.04 + 1120.64 + 10.00 = 1149.68 um, so
  5748.40 um wide. The south margin of 7 rows (19.04 um) puts both macro
  rows' top edges on their grid, and the north margin is the 10 um minimum;
- west margin: since release 2.0 the core stands against the west edge,
  at the 10 um minimum rounded up to the site (10.12 um), so the wire from
  the clock pin to the root select is 10 um. Up to release 1.6 the core was
  centred, 156.40 um from the west edge, and the longer wire cost every
  ``clk_core`` sink 0.13 ns;
- east margin: the rest of the width, 5748.40 - 10.12 - 5435.36 =
  302.92 um, is left empty.

Every margin is at least 10 um, so the port-1 tie-offs on the macros' outer
edges can be routed.

The macros stand in two rows with a logic band of 306 um between them. The
four line stores sit flush with the core's south edge, mirrored (MX) so their
pins face north, one under each channel. The four ray tables and the
tracker's store sit flush with the north edge, unmirrored. Both rows put the
macros' top edges 0.7 to 1.2 um above a multiple of 6.9 um, which these
macros need to route. Every gap between macros is at least 290 um and every
control-pin edge has at least 290 um free, against 60 and 30 um asked for.

West to east the core holds channel 0, channel 1, the centre (28% of the
width: matcher, tracker, output unit, register block, line-phase controller),
channel 2 and channel 3. Each channel's logic is held in its own column by a
region, with 20 um lanes between columns for clock and repair buffers, and
its input unit sits in the south gap beside its line store, under its camera
pins. The east channels are mirrored, so every link leaves towards the
matcher. The ``rec_`` and ``reg_`` pins sit in the north gaps on either side
of the tracker's store, the clock, reset and test pins at the west end, and
the camera pins under their channels.

Spare cells
~~~~~~~~~~~

From release 2.0 the base flow places spare gates with the rest of the
logic, so that a late fix can be made in the metal and via layers alone. The
set is generic: it gives the gates that a metal-only fix of this block needs
in general (invert a signal, gate or force it under a condition, select
between two, compare two), and it is planned by logic density, not for any
one change.

Each cluster holds:

.. list-table::
   :header-rows: 1

   * - type
     - cell
     - count
     - use in a fix
   * - inverter
     - inv_2
     - 4
     - a register stored inverted, a polarity error
   * - NAND2, NOR2
     - nand2_2, nor2_2
     - 2 each
     - a qualified or combined condition
   * - AND-OR, OR-AND
     - a21oi_2, o21ai_2
     - 1 each
     - forcing a bit to 0 or 1 under a condition
   * - MUX2
     - mux2_2
     - 1
     - a new value selected in place of the old
   * - XOR2
     - xor2_2
     - 1
     - a compare or a conditional inversion
   * - tie
     - conb_1
     - 1
     - LO holds every spare input, HI gives a fix its constant 1
   * - diode
     - diode_2
     - 2
     - antenna protection of a new long route

The drive strength is 2 throughout, since a fix must reach logic that can be
a few hundred um away.

There are no spare flops. A spare flop would need a clock pin on a leaf net,
which adds a sink to a tree that sign-off has balanced and changes the clock
table, and a scan path, which would lengthen a chain that the test program
knows. A change of state is made instead on the flops that the layout
already has, as release 1.6 did for a new reset value: the register was
stored inverted, with inverters at its input and output.

Count and spacing:

- logic cells: 52,812 in the globally placed design, without the repair's
  buffers and inverters, ties, taps and fill, and 53,908 in release 1.6's
  routed layout;
- spare gates: about 1% of the logic cells, in 47 clusters of 12 gates, 564
  gates in all, with 47 tie cells and 94 diodes: 705 cells of 4,410 um2
  (0.6% of the cell area);
- each region keeps release 1.6's number of clusters. The share of the
  placed design would round to 42, since it holds fewer logic cells than the
  routed one and five regions round down, and we keep 47 so that the spare
  budget does not change with the stage at which it is counted;
- the cluster centres are the k-means centres of the region's cells, so the
  clusters follow the logic's density;
- the spacing is the square root of the area that the region's logic covers
  (40 um bins holding its cells) over its clusters.

.. list-table::
   :header-rows: 1

   * - region
     - logic cells (placed)
     - area covered (mm2)
     - clusters
     - spacing (um)
   * - channel 0
     - 5,184
     - 0.26
     - 5
     - 226
   * - channel 1
     - 5,350
     - 0.28
     - 5
     - 235
   * - channel 2
     - 5,114
     - 0.25
     - 4
     - 250
   * - channel 3
     - 5,340
     - 0.27
     - 5
     - 233
   * - matcher
     - 16,181
     - 0.50
     - 14
     - 188
   * - tracker
     - 11,217
     - 0.37
     - 10
     - 193
   * - always-on centre (register block, line-phase controller, output)
     - 4,426
     - 0.26
     - 4
     - 256

A cell goes with the region of the named registers in its 40 um bin. The
farthest register from a spare of a given type is 445 to 489 um away as
built (release 2.2 layout, run 041). The longest distances belong to the input units
in the south gaps beside the line stores, which hold few cells and share
their channel's clusters in the band.

Placement:

- The clusters are planned in the step before detailed placement, on the
  globally placed and repaired design (``scripts/spare_plan.py``).
- The trunks are built only with the tree, but their rows are fixed by the
  floorplan: ``clk_core`` runs along the row of ``u_clk_core_mux`` with its
  taps one row above, the scan clock two rows below it, and ``clk_cam`` one
  row above the south macros' keep-out, fed up the column of
  ``u_clk_cam_mux``. Cluster centres keep 20 um from these runs, and no
  spare goes on a row within 6 um of one, so that every spare stands at
  least 5 um from the trunks' wires (``SPARE_TRUNK_KEEP``).
- Each cell takes the free site nearest its cluster's centre, off the
  macros and their keep-out, the fixed cells and the hard blockages, and
  joins the region that it stands in. Every spare keeps one free site on
  either side (placement padding in every later legalization too), so that
  a neighbour's pin can be reached without a wire across the spare.
- Detailed placement legalizes the rest around them. The spares are then
  fixed and set dont_touch with their tie nets, so that the tree, the
  repairs and the routed ECO neither move nor resize them and no repair
  buffers a tie net.
- Every spare input is tied to its cluster's LO net, the diodes stay
  unconnected, and no output has a load. No spare is a flop, so none is on
  a scan chain or a clock net.
- Names are ``spare_<region>_<cluster>_<type><index>``, the tie cell
  ``..._tie0`` and its net ``..._tie_lo``.

Keeping met1 off the spares:

- A later metal-only fix holds every other net, so its router cannot move a
  wire that covers a spare's pins. In release 1.6, 635 of 705 spares placed
  at their cluster centres lay under met1 signal wires, and 255 pins had no
  access point.
- From global routing to the end of the routed ECO, a met1 routing blockage
  covers every spare between its rails (0.38 um in from each row edge, the
  rail's half width and its spacing), and the tie nets are special nets,
  which the router leaves unrouted. No signal wire can then cross a spare
  on met1.
- In the same stages met3 and met4, the trunks' layers, are blocked round
  every spare by 5 um. The trunk rows alone did not keep the trunks away,
  since the router can take a trunk segment far off its row: in the first
  build a shared ``clk_core`` segment ran 170 um south, past a tracker
  cluster, 0.5 um from a spare.
- After the ECO the blockages are removed and the tie nets become ordinary
  nets again. They are routed last with every other net held
  (``flow/hold_route.tcl``), spliced into the layout
  (``scripts/def_splice.py``) and read back as the routed database of the
  final stages. A tie net runs inside its cluster, so it is short and
  stays off the trunks' spacing.

Check of the routed layout (``make own-spares``):

- In a scratch session from the final DEF, the tie nets are cut, and every
  spare's pins (inputs, outputs, the tie cell's LO and HI) are joined into
  a test net of that spare, the two diodes of a cluster into one. The test
  nets are routed with every other net held.
- The check fails on any pin without an access point, any violation on a
  test net, any unrouted test net, an antenna violation or a session that
  ends in error. It prints the pins by cell and pin, and the spares under
  met1 signal wires.
- It then measures, for each spare type, the longest distance from a
  register to the nearest spare of that type and the nearest trunk wire,
  and fails below 5 um.
- ``SPARE_ACCESS_COVER=NAME`` lays met1 wires of a net of its own on every
  track across one spare first, a case that the check must fail.

Antenna rules in a metal-only route. A new route may change layers in metal
(the router's jumpers to met3 or met4 near the gate), which is the first
means. Where that is not enough, a spare diode of the nearest cluster is
connected to the gate's net in metal. Antenna cells cannot be added once the
base layers are final.

Clock tree
----------

``clk_core`` enters at the west pin and passes ``u_clk_core_mux``, two NAND
stages (nand2_4, then nand2_8) that select ``clk_core`` or ``scan_clk``. The
trunk is a chain of single clkinv_16 along the middle of the band on met3,
at default width and with 0.6 um of spacing, which keeps signal wires off
its neighbouring tracks, at most 1250 um apart. It is shared for 2.71 mm to the
middle of the strip and splits there into a west and an east arm of 2.23 mm
each, which start with an inverter at the split and space their three
inverters evenly, so the outer channels are equally deep and part only at
the middle. Taps of either polarity hang on it: every tap but the arms' far
ends has a cell of its own (a clkbuf_8, or a clkinv_8 on an inverted
segment), so that no gate's clock pin sits on a long trunk net. Each
regional gate sits at its tap with the flop that launches its enable beside
it.

Below each regional gate and each always-on tap runs the same
distribution: clkbuf_16 drives at the tap (two loads each below a regional
gate, eight in the always-on parts), one level of clkinv_16 at the middles
of up to 8 branches, clkinv_8 branches of up to 16 leaves within 500 um, and
the leaves. A leaf gate is copied for every 8 flops, or for flops spread over
more than 80 um, and drives them directly, which keeps the slew at the flops
within 150 ps at tt; other flops get one clkbuf_8 for each cluster of up to
16 within 100 um. Every sink is thus four stages below its gate or tap. An
always-on leaf gate of more than 32 flops is kept whole, so that only its
own clock pin toggles while its flops rest; the whole gates of a tap stand
within 250 um of it, hang on buffer drives of their own at the tap and are
padded apart from the tap's other flops, and each drives its cluster
buffers, directly or through clkbuf_16 drives of eight. Delay cells pad each distribution up to the
latest one of its clock, ahead of its drives, and then the early leaves,
ahead of their leaf cell, so the padding of a gated region is gated with it.

Budget per segment at ss with 5% OCV, for the latest sink of the far
channel, which the own clock table measures segment by segment:

.. list-table::
   :header-rows: 1

   * - segment
     - ``clk_core`` (ns)
     - ``clk_cam`` (ns)
   * - selection, port to the root select's output
     - 0.45
     - 0.45
   * - trunk, 4.9 mm for ``clk_core`` and 3.0 mm for ``clk_cam``
     - 1.45
     - 0.95
   * - tap cell
     - 0
     - 0.20
   * - regional gate
     - 0.35
     - 0.35
   * - distribution, drives to branches
     - 1.00
     - 0.65
   * - leaf cell to the clock pin
     - 0.35
     - 0.35
   * - insertion
     - 3.60
     - 2.95

The trunk figure assumes 0.3 ns/mm. The routed layouts measure 0.35 to
0.41 ns/mm for a clean trunk at ss (runs 013 to 019), and a clkinv_16 stage
cannot do much better on met3: its delay is almost all its drive into the
wire, about 1.4 ns/pF, and the extracted wire carries 0.155 to 0.22 fF/um,
which gives 0.27 to 0.36 ns/mm at any stage length from 900 to 1250 um
(``scripts/trunk_model.py``, run 018). The met3 spacing of the trunk nets
took 4 to 20% off their capacitance and left 0.37 to 0.39 ns/mm to the far
taps (run 028). With the distribution across a channel's 1.1 mm2 at 1.3 to
1.55 ns, leaf included, and the padding that balances the regions,
``clk_core`` misses its insertion target, at 4.32 ns in release 2.2
(run 041). The clock plan gives the budget that the layouts measured.
``clk_cam`` met its target without the write-side gates (2.93 ns in run
019). With them the gate (0.45 to 0.52 ns with four drives on it), a
clkbuf_16 drive (0.37 to 0.40 ns) and a row gate (0.33 to 0.50 ns) each
cost more than their budgets, and it missed (3.28 ns in run 026) until the
arms took two long stages in place of four short ones (0.93 ns in place of
1.18 for the arm), which brought it to 2.98 ns (runs 027 and 028). From release 2.0 the routed
ECO chooses the camera clock's region pads again on the extracted layout,
which keeps it at 2.94 ns (runs 035, 036 and 039).

Other budgets:

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - limit
   * - clk_core skew with OCV
     - 0.2 ns of derates on 2 ns after the split, nominal spread 0.3 ns
     - 0.6 ns
   * - clk_cam skew with OCV
     - as clk_core
     - 0.5 ns
   * - regional enable, one cycle flop to gate
     - 12.0 ns less about 2 ns of distribution latency
     - met with propagated clocks

``clk_cam`` enters at the south centre, passes ``u_clk_cam_mux`` and rises to
the south side of the band, where it splits into a west and an east arm of
two clkinv_16 with a tap above each input unit. The last segment of each
arm feeds its outer tap, and the arm's second inverter stands just beyond
the inner tap, which takes the first segment through a clkinv_8. The write side's gate stands at its
tap, and below it clkbuf_16 drives of up to twelve leaves take the row
gates and clusters directly, so the gate takes the place of the two
inverter levels that the regions have. In shift mode ``scan_clk`` reaches
the camera root select from the west pins through four clkinv_16 of its
own below the ``clk_core`` trunk, which keeps the camera registers within
1.2 ns of the port registers' mean arrival. The two ``clk_cam`` reset synchronizer flops are the
only sinks ahead of the gates. They hang on a drive of their own at the root
select and are padded up to the write sides like any always-on part.

Power grid
----------

met1 rails, met4 straps of 1.6 um at 27.14 um pitch between and beside the
macros, and met5 straps over the whole strip, which are the block's supply
pins and cross the SRAMs' met4 supply bars. The chip feeds every met5 strap at
both ends, beyond the block's west and east edges. A 5.75 mm strap fed at both
ends drops I*R/8 at its middle; with about 111 mW (72 mW of cells as
estimated at placement, 39 mW of macros) over six straps per net, 14.8 um
straps at 180 um pitch drop 16 mV, 1% of 1.60 V, leaving the other 1% to
met4, the vias and the rails.

Scan
----

Full scan with eight chains, stitched by location after global placement:
chains 0 to 3 serve the channels with their input units, chains 4 to 6 the
centre, and chain 7 the ``clk_cam`` flops of the four write sides. No chain
changes clock, so no lockup latch is needed. No chain ends on a
synchronizer's first stage, and each ends on a flop that reset clears, so
``scan_out`` is known after reset. Every clock gate passes the clock while
``scan_en`` is 1.
