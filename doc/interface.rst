Godetia-CGP interface
=====================

Godetia-CGP sits between the camera receiver (south) and the processor
subsystem (north) of the inspection SoC. It takes four pixel streams on
``clk_cam``, sends one 64-bit record per wire per line to the DMA, and is set up
through a four-phase register port. This page gives what is seen at the ports
and registers, fully enough to verify the block from.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - clock and timing
   * - ``clk_core``
     - in
     - west
     - 83.33 MHz
   * - ``rst_core_n``
     - in
     - west
     - asynchronous assertion, low active, at least 64 ns
   * - ``scan_clk``
     - in
     - west
     - 25 MHz, scan shift only
   * - ``test_mode``
     - in
     - west
     - static; 1 selects ``scan_clk`` for both clock roots and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - west
     - 0 in functional mode, 1 in shift
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - north
     - ``scan_clk``
   * - ``camK_pixel[7:0]``, ``camK_valid``, ``camK_line_start`` (K = 0 to 3)
     - in
     - south, under channel K
     - ``clk_cam``, input delay 7.2 ns, no back-pressure
   * - ``clk_cam``, ``rst_cam_n``
     - in
     - south, centre
     - 62.5 MHz; camera reset asynchronous, low active, at least 64 ns
   * - ``rec_data[63:0]``, ``rec_valid``
     - out
     - north, centre
     - ``clk_core``, output delay 5.4 ns
   * - ``rec_ready``
     - in
     - north, centre
     - ``clk_core``, input delay 5.4 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - in
     - north, centre
     - asynchronous; ``reg_req`` is synchronized, the rest held while ``reg_req`` is high
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - north, centre
     - ``clk_core`` registers

Camera streams
--------------

A pixel is taken on a rising ``clk_cam`` edge with ``camK_valid`` high.
``camK_line_start`` marks the first pixel of a line and is ignored without
``camK_valid``. A line has 1,024 pixels at one per ``clk_cam`` cycle. The
four cameras start their lines within a few cycles of each other; a skew of up
to ``LINE_WINDOW`` - 4 core cycles is accepted. Pixels are ignored while either
reset is asserted, and after a reset until the next ``line_start``. After the
later of the two resets rises, at least 1 ns clear of a ``clk_cam`` edge, the
pixels of the first two rising ``clk_cam`` edges are ignored and pixels are
taken from the third. A camera reset while no line is in progress counts no
dropped line.

Record stream
-------------

A record is transferred on a rising ``clk_core`` edge with ``rec_valid`` and
``rec_ready`` both high. While ``rec_valid`` is high and ``rec_ready`` low,
``rec_valid`` and ``rec_data`` hold. ``rec_valid`` is low during core reset.
The record format and the drop rule under back-pressure are in the
specification (Records, Output unit). Records leave in line order and, within a
line, in wire order. Each record carries its line's full record count, so a
line cut short by back-pressure can be seen downstream.

Register port
-------------

The port is a four-phase handshake. The host sets ``reg_write``, ``reg_addr``
and ``reg_wdata`` and then raises ``reg_req``. The block performs the access
once the synchronized ``reg_req`` is high while ``reg_ack`` is low, drives
``reg_rdata`` (for a read) and raises ``reg_ack``. The host lowers ``reg_req``;
the block lowers ``reg_ack`` once it sees ``reg_req`` low. ``reg_rdata`` holds
from ``reg_ack`` rising until the next access. The inputs must hold still from
``reg_req`` rising until ``reg_ack`` rises.

A read raises ``reg_ack`` one ``clk_core`` cycle after ``reg_rdata`` takes
its new value, and the block's constraints bound ``reg_rdata`` to 8 ns and
``reg_ack`` to 12 ns from their registers. At the pins ``reg_rdata`` is
therefore settled at least 3.4 ns before ``reg_ack`` rises, and the host may
sample it as soon as it sees ``reg_ack`` high. A write raises ``reg_ack`` in
the cycle of the access.

While core reset is asserted ``reg_ack`` is low and no access is made. A
``reg_req`` that is high when core reset ends is served as a new access. A
host that sees ``reg_ack`` fall while it still holds ``reg_req`` keeps
``reg_req`` high until ``reg_ack`` rises again.

An access to an address that is not listed reads 0 and a write to it, or to a
read-only register, has no effect; both are acknowledged.

Register map
------------

Addresses are word addresses. Configuration registers are read and write,
with the reset values given. Bits above a register's field read 0, and a
write ignores them. Status counters are 16 bits and saturate at
65,535. Core reset clears them, and so does a register write to a counter:
a write to any address from ``LINES_ACCEPTED`` (0x21) to
``MAX_LINE_CYCLES`` (0x27) clears that counter, whatever the written data,
and is acknowledged as any write. Writes to ``ID``, ``LINE_NUMBER`` and
``ACTIVE_WIRES`` have no effect. The clear is new in release 1.5, the
functional ECO on the release 1.4 layout; the design up to release 1.4 leaves
a counter unchanged on a write.

In release 2.2 ``ID`` reads 0x43475035 and ``EDGE_THRESHOLD`` resets to 48.
The last byte of ``ID`` gives the layout revision as an ASCII digit (``ID``
spells CGP5). The values of earlier releases are given under
`Release history of ID and EDGE_THRESHOLD`_.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - bits
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - 31:0
     - 0x43475035
     - read only, [7:0] layout revision
   * - 0x01
     - ``EDGE_THRESHOLD``
     - 9:0
     - 48
     - least gradient magnitude of an edge
   * - 0x02
     - ``LINE_WINDOW``
     - 7:0
     - 85
     - line-start skew window, core cycles
   * - 0x03
     - ``DISP_MIN``
     - 19:0
     - 0x0589E
     - least slope difference of pair A, unsigned (LSB 2^-16)
   * - 0x04
     - ``DISP_MAX``
     - 19:0
     - 0x18000
     - greatest slope difference of pair A, unsigned
   * - 0x05
     - ``BASELINE_A``
     - 15:0
     - 900
     - distance from camera 0 to camera 2, mm
   * - 0x06
     - ``RATIO_1``
     - 17:0
     - 0x08000
     - (x1 - x0) / baseline, signed, LSB 2^-16
   * - 0x07
     - ``RATIO_3``
     - 17:0
     - 0x18000
     - (x3 - x0) / baseline, signed, LSB 2^-16
   * - 0x08
     - ``SLOPE_TOL``
     - 15:0
     - 0x00200
     - confirmation tolerance on slope
   * - 0x09
     - ``MERGE_WIDTH``
     - 15:0
     - 20
     - greatest wire width merged, mm
   * - 0x0A
     - ``MERGE_HEIGHT``
     - 15:0
     - 20
     - greatest height difference merged, mm
   * - 0x0B
     - ``X_OFFSET``
     - 15:0
     - -675
     - signed mm added to X
   * - 0x0C
     - ``H_OFFSET``
     - 15:0
     - 4000
     - mm added to H
   * - 0x0D
     - ``GATE_X``
     - 15:0
     - 60
     - tracker gate on X, mm
   * - 0x0E
     - ``GATE_H``
     - 15:0
     - 60
     - tracker gate on H, mm
   * - 0x0F
     - ``MAX_MISS``
     - 3:0
     - 4
     - lines a wire may coast before it is dropped
   * - 0x10
     - ``RAY_ADDR``
     - 9:0
     - 0
     - [9:8] camera, [7:0] entry
   * - 0x11
     - ``RAY_DATA``
     - 31:0
     - n/a
     - write: writes the entry; read: reads it
   * - 0x20
     - ``LINE_NUMBER``
     - 15:0
     - 0
     - number of the last line group opened
   * - 0x21
     - ``LINES_ACCEPTED``
     - 15:0
     - 0
     -
   * - 0x22
     - ``LINES_DROPPED``
     - 15:0
     - 0
     -
   * - 0x23
     - ``POINTS_DROPPED``
     - 15:0
     - 0
     - confirmed candidates or points past their caps
   * - 0x24
     - ``TRACKER_FULL``
     - 15:0
     - 0
     - new wires that found no free slot
   * - 0x25
     - ``RECORDS_DROPPED``
     - 15:0
     - 0
     -
   * - 0x26
     - ``OVERRUNS``
     - 15:0
     - 0
     - lines that reached a unit still busy
   * - 0x27
     - ``MAX_LINE_CYCLES``
     - 15:0
     - 0
     - most core cycles a unit spent on one line (specification, Schedule)
   * - 0x28
     - ``ACTIVE_WIRES``
     - 6:0
     - 0
     - active hypotheses after the last update

Release history of ID and EDGE_THRESHOLD
----------------------------------------

Release 2.0 is a full-layer revision, layout revision 3, whose sources
contain the changes of releases 1.5 and 1.6. A full-layer revision gives each
flop the reset level it needs, so ``EDGE_THRESHOLD`` is stored as written and
a scan unload shows the value that the register reads. Release 2.1, layout
revision 4, is a new layout of changed sources (the matcher's wait for the
tracker and the read acknowledge) and keeps the register as in 2.0. So does
release 2.2, layout revision 5, a new layout of changed sources (the
channels' wait for an idle matcher).

.. list-table::
   :header-rows: 1

   * - release
     - layout
     - ``ID``
     - ``EDGE_THRESHOLD`` after reset
     - bits 9:0 in a scan unload after reset
     - bits 9:0 in a scan unload after a write of v
   * - 1.0 to 1.4
     - full layout
     - 0x43475031
     - 64
     - 0x040
     - v
   * - 1.5
     - functional ECO on the release 1.4 layout
     - 0x43475031
     - 64
     - 0x040
     - v
   * - 1.6
     - metal-only ECO on the release 1.5 layout, layout revision 2
     - 0x43475032
     - 48
     - 0x040
     - v XOR 0x070
   * - 2.0
     - full-layer revision, layout revision 3
     - 0x43475033
     - 48
     - 0x030
     - v
   * - 2.1
     - full layout, layout revision 4
     - 0x43475034
     - 48
     - 0x030
     - v
   * - 2.2
     - full layout, layout revision 5
     - 0x43475035
     - 48
     - 0x030
     - v

In release 1.6 the flops of bits 6 to 4 hold the complement of the register's
value. A metal-only change keeps every flop and its reset level, and the reset
value 48 needs the opposite levels of 64 in these three bits. The register
port and the extractors saw the register's value, while the next scan flop
took each of these bits from the flop itself. A scan unload after reset
therefore gives 0x040 in every release up to 1.6 and 0x030 from release 2.0.
Scan patterns that expect 0x040 there must be renewed for release 2.0.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one register,
table, FIFO or line, or where the order is free. The last column names the
testbench run that checks it.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - case
     - outcome
     - test
   * - Configuration write while a unit works on a line
     - The write takes effect from that unit's next line. Each extractor copies
       ``EDGE_THRESHOLD`` at the first pixel of a line, the line-phase
       controller copies ``LINE_WINDOW`` when a line group opens, the matcher
       copies ``DISP_MIN`` to ``H_OFFSET`` when it starts a line, and the
       tracker copies ``GATE_X``, ``GATE_H`` and ``MAX_MISS`` when it starts an
       update. A write that lands in the cycle of the copy may take effect on
       either line.
     - boundary (``SLOPE_TOL``, ``DISP_MAX``), crossing
       (``EDGE_THRESHOLD``), resets (``EDGE_THRESHOLD`` written between two
       lines), skew (``LINE_WINDOW``)
   * - Read of a counter or status register in the cycle the core updates it
     - The read returns the value before the update, and the update is not
       lost.
     - regs (``LINE_NUMBER`` at each opening, ``LINES_ACCEPTED`` at each
       acceptance)
   * - Write to a counter (0x21 to 0x27) while lines are counted
     - The counter is cleared in the cycle of the write. Events after that
       cycle count from 0.
     - backpressure (each counter cleared in mid-traffic and read back on
       every later line), regs (``LINES_ACCEPTED`` on every line)
   * - Clearing write in the cycle of an increment of the same counter
     - The increment counts after the clear: the counter then holds 1, and
       ``OVERRUNS`` holds 2 where both units overran in that cycle. No event
       is lost.
     - counter clear unit bench (each counter, each ``OVERRUNS`` source and
       both, cycle-exact); backpressure (clears swept across each counter's
       updates at the ports)
   * - Clearing write in the cycle of a new ``MAX_LINE_CYCLES`` figure
     - The line figure of that cycle counts after the clear: the register
       then holds that figure, whether or not it passed the old maximum.
     - counter clear unit bench (a figure above and one below the old
       maximum, cycle-exact); backpressure
   * - Read of a counter just after it was cleared
     - Reads and writes are separate accesses, so they never meet in one
       cycle. A read after the clear's ``reg_ack`` returns the events counted
       since the clear; a read before it returns the count before the clear.
     - backpressure, regs
   * - Write to ``ID``, ``LINE_NUMBER`` or ``ACTIVE_WIRES``
     - No effect, and no update is lost.
     - backpressure (also across their updates), regs
   * - Clearing write requested while core reset is asserted
     - No access is made during the reset, which clears the counters anyway.
       A request still high when the reset ends is served as a new access and
       clears the counter then.
     - backpressure (requests raised before and during a core reset and
       held through its release)
   * - Ray-table access while its channel converts a line
     - The access waits for the running conversion, and a waiting access goes
       ahead of the next one, so all lookups of a line see one table. The
       access may take up to about 40 core cycles.
     - regs (``RAY_DATA`` read and written during each conversion)
   * - Ray-table write while its camera sends a line
     - Served at once unless a conversion runs (row above). The lookups of
       the line, which start after its last pixel, take the new word.
     - raywrite (eight words of each camera's table rewritten during the
       pixels of one line)
   * - Register access during a camera reset
     - Served as at any other time, ray tables included. The camera reset
       clears neither the register block nor the tables.
     - resets (reset steps, ``EDGE_THRESHOLD`` read after every camera reset
       alone)
   * - Register request across a core reset
     - The access in progress is lost and ``reg_ack`` falls. A ``reg_req``
       still high when the reset ends is served as a new access. A host that
       sees ``reg_ack`` fall while it still holds ``reg_req`` keeps ``reg_req``
       high until ``reg_ack`` rises again.
     - resets
   * - Register request in the first ``clk_core`` cycle after a reset ends
     - Served. After a core reset it reads the reset values.
     - resets
   * - Core reset after a write to ``EDGE_THRESHOLD``
     - The core reset restores 48, and each extractor takes 48 at the first
       pixel of its next line.
     - resets (a write before every core reset step and case reset, and the
       write of 64 during the case, which the reset of both at line 23
       undoes), regs
   * - ``rec_ready`` low while the next line's records become ready
     - Records of the older line that are not yet in the output FIFO are
       dropped and counted in ``RECORDS_DROPPED``. No record of the newer line
       is lost to it.
     - backpressure
   * - Records waiting in the output FIFO across a camera reset
     - They are sent. ``rec_valid`` and ``rec_data`` hold through the reset,
       and ``rec_ready`` high in the first cycle after it takes the head
       record.
     - resets
   * - Records waiting in the output FIFO across a core reset
     - They are lost. ``rec_valid`` is low from the assertion until a record of
       a line after the reset is ready.
     - resets
   * - Camera reset during a line
     - The partial line is dropped in all channels and counted in
       ``LINES_DROPPED``, and the extractors start their warm-up again.
     - resets
   * - Camera reset after a line was accepted
     - The line is still converted and sent, and no line is dropped. A line is
       accepted when ``LINES_ACCEPTED`` counts it. A camera reset that reaches
       the core before the line is complete drops it instead. A camera reset
       asserted at most 16 core cycles after the line's last pixel reaches the
       pins drops the line, and one asserted 21 or more cycles after leaves it
       accepted. Between the two, either outcome is allowed.
     - crossing, acceptance
   * - Core reset during a line
     - The line is lost without being counted, and the next line is line 0.
     - resets
   * - ``line_start`` just after a reset ends
     - Once the later of the two resets has risen, at least 1 ns clear of a
       ``clk_cam`` edge, pixels of the first two rising edges are ignored and
       pixels are taken from the third.
     - skew
   * - ``line_start`` against the end of the join window
     - A camera at most ``LINE_WINDOW`` - 4 core cycles after the first joins
       the group, and one at least ``LINE_WINDOW`` + 4 cycles after never does.
       Between the two either outcome is allowed.
     - skew
   * - ``line_start`` before pixel 1,024 of the camera's previous line
     - The group of the cut line is dropped in all channels and counted, and
       that ``line_start`` opens the next group.
     - stop
   * - A camera that stops part-way through a line and resumes in another
       line without ``line_start``
     - The group of the stopped line is dropped in all channels and counted
       in ``LINES_DROPPED`` 2,048 core cycles after it opened. The resumed
       pixels count only towards the dropped line, and no record rests on
       them.
     - stop (case line 39)
