Integration notes
=================

Godetia-CGP is handed to the SoC's top level as one hard block, a strip of
5748.40 x 1149.68 um between the processor subsystem (north) and the camera
receiver (south). It holds its own clock trees below its three clock pins
and takes its supply from the chip's met5 straps, which cross it east to
west. These notes give what the top level needs to place, feed, clock and
time it. The ports and registers are specified in the interface notes, and
the function and budgets in the specification.

Views
-----

``make handoff`` writes the views from the release layout into
``build/handoff``. For release 2.2 that is the flow's own final database,
with the spare cells placed and tied off in its base layers. It copies the
layout's final files once, so that every view comes from the same database.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
     - made by
   * - layout
     - ``godetia_cgp.gds``
     - the whole routed block, with its pin shapes on datatypes 16 and 20
     - the flow's final stream-out, copied
   * - abstract
     - ``godetia_cgp.lef``
     - outline, signal pins, the met5 straps as pins ``VDD`` and ``VSS``,
       obstructions on every layer up to met4 over the whole outline
     - the router's abstract writer, with its met5 obstruction taken out
   * - timing
     - ``godetia_cgp_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - arcs of every port in functional mode, with the block's derates
     - the router's timing-model writer, on that corner's SPEF and the
       flow's functional SDC, one session per corner with only that
       corner's libraries loaded
   * - netlist
     - ``godetia_cgp.v``
     - the routed netlist with scan, without fill, tap, decap, diode cells
       or supply pins, so for timing and simulation but not LVS
     - the flow's final netlist, copied
   * - parasitics
     - ``godetia_cgp_CORNER.spef``
     - every net, at the kit's max, nom and min rules
     - the router's extraction, one session per corner
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - clocks, port budgets and exceptions with their reasons, naming only
       ports
     - ``flow/handoff_sdc.py`` from the block's own SDC of the mode and the
       clock arrivals measured on the extracted layout
   * - scan order
     - ``godetia_cgp_scan_chains.txt``
     - chain, position from ``scan_in`` and flop of every scan cell
     - the scan stitching step, copied

Each corner's timing view is written in a session of its own with only
that corner's libraries loaded, so that each view keeps its own
clock-to-output times. On the development layout, ``clk_core`` to
``rec_valid`` rising, at zero clock slew and the smallest load of the table,
reads 6.68 ns at ss, 3.63 ns at tt and 2.39 ns at ff. The writer leaves out
the block's bounds on its asynchronous ports. ``reg_ack``, ``reg_rdata`` and
``scan_out`` appear as plain clock-to-output arcs of the clock that launches
them, and the asynchronous inputs as setup arcs against the clock of their
first register, with no hold arc. The chip bounds these ports as the block
does, rather than timing them against ``clk_core``: one core period, and
8 ns for ``reg_rdata``, so that it settles at least 3.4 ns before a read's
``reg_ack`` rises (interface notes, Register port). No other output is
sampled on a strobe by an asynchronous receiver, since the record stream is
timed against ``clk_core`` and ``scan_out`` against ``scan_clk``.

``make handoff`` also reads every view back. The abstract's pins and layers
must agree with each timing view. The netlist must link with the cell and
SRAM abstracts and show the abstract's 204 signal pins. Both SDC files must
read with no warning on the netlist, and again on each timing view in a
netlist that holds only the block's cell, as the top level sees it.

The SRAMs have a typical timing view only, which serves at every corner. No
port path starts or ends at an SRAM pin (checked on the development layout
in both modes), so no port arc passes through one. The SRAM clock pins do
load the ``clk_core`` tree, and the ``scan_clk`` tree in shift, with the
typical view's capacitance. The ``clk_core`` arcs of the timing views and
the ``clk_core`` and ``scan_clk`` arrivals in the SDC are therefore
estimates, while the ``clk_cam`` figures do not depend on the SRAM views.
The worst slacks that the timing-view logs report include SRAM access paths
and are estimates too.

The SPEF and the timing views come from the router's extraction with the
kit's rules and, as in sign-off, the kit's resistance of each via cut. On the
development layout, before the cut resistances were set, it gave 3% (ff) to
7% (ss) more wire capacitance than the sign-off's own extraction; the two
were not compared again on the release layout.

Placement and supply
--------------------

Every signal pin sits on the outline, with the processor subsystem's ports
on the north edge and the camera receiver's on the south edge. Release 2.0
moved the core to 10 um from the west edge, and every north and south pin
with it, 146.28 um west of its place in release 1.6. The outline, the west
pins and the straps are unchanged, and releases 2.1 and 2.2 keep every pin
where release 2.0 put it.

.. list-table:: Pins by edge (x or y is the pin's centre, um)
   :header-rows: 1

   * - edge
     - pins
     - layer
     - position
   * - west
     - ``scan_en``, ``test_mode``, ``clk_core``, ``rst_core_n``,
       ``scan_clk``
     - met3, 0.80 x 0.30 um
     - y = 559.30, 569.50, 579.70, 589.90, 600.10
   * - south
     - ``cam0_pixel[7:0]``, ``cam0_valid``, ``cam0_line_start``
     - met2, 0.14 x 0.49 um
     - x = 117.07 to 158.47
   * - south
     - ``cam1_*``
     - met2
     - x = 1097.33 to 1138.73
   * - south
     - ``clk_cam``, ``rst_cam_n``
     - met2
     - x = 2722.97, 2732.17
   * - south
     - ``cam2_*``
     - met2
     - x = 4281.91 to 4323.31
   * - south
     - ``cam3_*``
     - met2
     - x = 5279.65 to 5321.05
   * - north
     - ``rec_data[63:0]``, ``rec_valid``, ``rec_ready``
     - met2, 0.14 x 0.49 um
     - x = 1787.79 to 1967.19
   * - north
     - ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - met2
     - x = 3104.31 to 3308.55
   * - north
     - ``scan_in[7:0]``
     - met2
     - x = 30.13, 1008.09, 3509.57, 4487.53, 1986.05, 2336.11, 3094.19,
       40.25
   * - north
     - ``scan_out[7:0]``
     - met2
     - x = 799.71, 1777.67, 4187.61, 5165.57, 2325.99, 3084.07, 3469.55,
       5175.69

The supply pins are the block's twelve met5 straps, which run the whole
width of the die (x = 0 to 5748.40 um).

.. list-table:: Supply straps
   :header-rows: 1

   * - net
     - layer
     - width
     - centre lines
   * - ``VSS``
     - met5
     - 14.8 um
     - y = 84.36 + 180 n um, n = 0 to 5
   * - ``VDD``
     - met5
     - 14.8 um
     - y = 174.36 + 180 n um, n = 0 to 5

The straps are meant to be the chip's own met5 straps over the block, so the
chip's straps continue them on the same centre lines. The chip must feed
every strap at both ends, beyond the west and east edges, because the block's
static drop was analysed with that feed. Its worst rail then drops 0.65%
(10.4 mV) in the whole sign-offs of run 028, of release 1.5 (run 031), of
release 1.6 (run 034), of release 2.0 (run 036), of release 2.1 (run 039)
and of release 2.2 (run 041), and the chip's own drop to the strap ends adds
to this. The SRAMs' supplies (``vccd1``, ``vssd1``) are
joined to the straps inside the block.

Keep-outs:

- every layer up to met4 is blocked over the whole outline, so the chip
  neither places cells nor routes there;
- on met5 the chip may route over the block only in the 75.2 um gaps between
  straps, at the kit's spacing from them;
- each pin is reached from outside the outline on its own layer, met3 on the
  west edge and met2 on the north and south edges.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - relation
   * - ``clk_core``
     - west
     - 12.0 ns
     - main clock
   * - ``clk_cam``
     - south, centre
     - 16.0 ns
     - asynchronous to ``clk_core``, FIFO write sides only
   * - ``scan_clk``
     - west
     - 40.0 ns
     - shift only, replaces both when ``test_mode`` is 1

The chip's clock source sees one pin load per clock, since the trees are
inside the block. ``clk_core`` and ``clk_cam`` need no phase relation. Every
crossing between them is synchronized inside the block and bounded there to
one core period. ``clk_cam`` may stop once two more rising edges have
followed the one that took the last valid pixel, and may start again at any
time.

The port budgets count from the mean clock arrival at the block's registers,
as the specification's timing section states.

.. list-table::
   :header-rows: 1

   * - ports
     - budget inside the block
   * - ``camK_*``
     - input delay 7.2 ns of 16.0 ns against ``clk_cam``
   * - ``rec_valid``, ``rec_data``
     - output delay 5.4 ns of 12.0 ns against ``clk_core``
   * - ``rec_ready``
     - input delay 5.4 ns against ``clk_core``
   * - ``reg_*``, both resets
     - asynchronous, bounded to one core period to their first register
   * - ``scan_in``, ``scan_out`` in functional mode
     - bounded to one core period, not sampled
   * - every port in shift mode
     - 16.0 ns of 40.0 ns against ``scan_clk``

Each input is timed with a sky130_fd_sc_hd__buf_2 driving it and each output
with 20 fF of load, and no slew may exceed 1.5 ns.

The top level cannot see the registers, so the hand-off SDC sets each budget
against a virtual copy of its clock (``clk_core_io``, ``clk_cam_io``,
``scan_clk_io``) whose latency is that mean arrival. As in sign-off, the
latency is the early and late arrival, derated, at the register nearest the
mean. Timed with the netlist, the SPEF and the derates that the SDC lists as
comments, the input budgets give the block's own slacks to within 1 ps. The
output budgets come out tighter by the clock reconvergence credit that a
virtual clock cannot take. On the development layout at ss that was
0.23 ns on ``rec_*`` in functional mode and at most 0.42 ns on the outputs
in shift; it was not measured again on the release layout.

``make handoff`` measures the arrivals below on the release layout and
writes them into both SDC files, where each clock carries a table of all
three corners. The figures here are those of the release 2.2 layout (run
041) at ss, on the hand-off SPEF. Against release 2.1 the ``clk_core``
arrivals are 0.07 to 0.08 ns later, the ``clk_cam`` ones move by under
0.04 ns, and ``scan_clk`` arrives 1.08 ns later: its port buffer, which
drives the core's root select and the scan trunk, was placed 440 um north
of the pin and of the select. The port mean is taken over
the registers that the budgeted ports reach, and it is the arrival the chip
balances its clock against.

.. list-table:: Arrivals after the clock pin at ss, release layout
   :header-rows: 1

   * - clock
     - mean
     - early / late at the reference register
     - port mean
     - port registers
   * - ``clk_core``
     - 3.935 ns
     - 3.738 / 4.132 ns
     - 3.954 ns
     - 73, 3.914 to 3.998 ns
   * - ``clk_cam``
     - 2.688 ns
     - 2.552 / 2.821 ns
     - 2.697 ns
     - 44, 2.620 to 2.763 ns
   * - ``scan_clk``, shift
     - 5.330 ns
     - 5.064 / 5.597 ns
     - 5.335 ns
     - 2034, 5.119 to 5.443 ns

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - low for at least
     - clears
     - released
   * - ``rst_core_n``
     - 64 ns
     - all core logic and the four FIFO write sides, not the SRAMs
     - through a synchronizer on ``clk_core``, and for the write sides on
       ``clk_cam``
   * - ``rst_cam_n``
     - 64 ns
     - the four write sides at once, then the read sides and every partial
       line through a ``clk_core`` synchronizer
     - through the same ``clk_cam`` synchronizer, on one edge for all four
       write sides

- Both clocks must run while a reset is low. The 64 ns are four ``clk_cam``
  and five ``clk_core`` cycles, which cover both synchronizers and the FIFO
  pointers.
- Either reset may be asserted alone or with the other, and they may be
  released in either order.
- The later release must be at least 1 ns clear of a rising ``clk_cam``
  edge. Pixels are taken from the third rising ``clk_cam`` edge after it, and
  only from the next ``line_start``.
- A camera reset alone leaves the matcher, tracker, output unit and
  registers running, and records already queued are still sent.
- While core reset is low, ``rec_valid`` and ``reg_ack`` are low. A
  ``reg_req`` that is still high when core reset ends is served as a new
  access.

Test
----

- ``test_mode`` is 0 in functional mode and 1 for scan. It changes only with
  all three clocks stopped. At 1 it gives both clock roots ``scan_clk`` and
  takes the reset synchronizers out of the path.
- ``scan_en`` must be 0 whenever ``test_mode`` is 0, because it opens every
  clock gate and selects the scan inputs of the flops. It is 1 while
  shifting. Neither mode's constraints time it, so the test controller
  changes it only with ``scan_clk`` stopped.
- The block's constraints time shift only. Capture with ``scan_en`` at 0 is
  not timed.
- Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, with no chain
  crossing between clocks. In functional mode ``scan_out`` shows the last
  flop of each chain, which reset clears, and carries no data.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - flops
     - 1581
     - 1547
     - 1547
     - 1581
     - 2577
     - 2577
     - 2576
     - 706

Chains 0 to 3 serve the channels, 4 to 6 the centre and 7 the ``clk_cam``
flops of the four write sides, 14,692 flops in all (release 2.2, run 041).

What the top level must not do
------------------------------

- Derate the block's timing views. They carry the block's 5% derates and the
  SRAMs' 10% already, and the hand-off SDC lists those derates as comments
  only.
- Place cells, buffers or a clock tree inside the outline, or route there on
  any layer up to met4.
- Route met5 over a strap, or feed a strap from one end only.
- Change ``test_mode`` with a clock running, or raise ``scan_en`` in
  functional mode.
- Change ``reg_write``, ``reg_addr`` or ``reg_wdata`` between ``reg_req``
  rising and ``reg_ack`` rising.
- Use the netlist for LVS. Use the GDS instead.
