035 Release 2.0 clock trials
============================

Release 2.0 is a full-layer revision with both ECOs folded into the sources
(commits 74c3f1b and c73c87a). Its first layout, built from commit 4479bab
with release 1.6's clock structure, is the baseline of three clock trials,
one for each lever that had not been tried before. Every layout here was
built with 4 to 6 threads in build folders of their own (``FLOW_RUN``
base, trial1, trial2 and trial3); trials 2 and 3 started from the
baseline's placement, trial 1 from a floorplan of its own.

Sources against release 1.6
---------------------------

The new sources were compared file by file with release 1.6's patched
copy (``build/eco2/src`` of run 034's build, patches 0001 to 0006 on
commit 68c660e). Apart from ``design.json``, which the copy rewrote only to
point at its own paths, they differ in these lines alone:

.. code-block:: text

   rtl/cgp_regs.sv
   <   localparam logic [31:0] ID_VALUE = 32'h43475032;     // last byte: layout revision
   <   localparam logic [9:0] EDGE_THRESHOLD_RESET    = 10'd48;
   <   localparam logic [9:0] EDGE_THRESHOLD_INVERTED = 10'h070;
   >   localparam logic [31:0] ID_VALUE = 32'h43475033;     // last byte: layout revision
   >   localparam logic [9:0]  EDGE_THRESHOLD_RESET = 10'd48;
   <       edge_threshold_q <= EDGE_THRESHOLD_RESET ^ EDGE_THRESHOLD_INVERTED;
   >       edge_threshold_q <= EDGE_THRESHOLD_RESET;
   <           ADDR_EDGE_THRESHOLD: edge_threshold_q <= reg_wdata[9:0] ^ EDGE_THRESHOLD_INVERTED;
   >           ADDR_EDGE_THRESHOLD: edge_threshold_q <= reg_wdata[9:0];
   <       ADDR_EDGE_THRESHOLD:  read_value[9:0]  = edge_threshold_q ^ EDGE_THRESHOLD_INVERTED;
   >       ADDR_EDGE_THRESHOLD:  read_value[9:0]  = edge_threshold_q;
   <   assign edge_threshold = edge_threshold_q ^ EDGE_THRESHOLD_INVERTED;
   >   assign edge_threshold = edge_threshold_q;
   model/cgp_model/registers.py, model/test_model.py: 0x43475032 -> 0x43475033
   tests/cases/*/reset.hex (eight files): 43475032 -> 43475033

So only the storage of ``EDGE_THRESHOLD`` and the ``ID`` value changed, and
the locked testbench and cases equal the sources.

Baseline
--------

The baseline (release 1.6's structure on the folded netlist, 51,086 cells)
missed ``clk_cam`` as well as ``clk_core``. Own clock table, ss, 5% OCV:

.. list-table::
   :header-rows: 1

   * - layout, extraction
     - ``clk_core`` insertion, skew (ns)
     - ``clk_cam`` insertion, skew (ns)
   * - release 1.6 (run 034), sign-off
     - 4.422, 0.520
     - 2.981, 0.406
   * - baseline, flow
     - 4.329, 0.511
     - 3.062, 0.456
   * - baseline, sign-off
     - 4.377, 0.535
     - 3.092, 0.498

The camera clock's latest sink took 0.41 ns of leaf padding against 0.24
in release 1.6. On the extracted layout ahead of the routed ECO the
distributions' nominal means were:

.. code-block:: text

   cam0 2.608   cam1 2.666   cam2 2.690   cam3 2.626   camcentre 2.821

The two reset synchronizer flops (``camcentre``) had been padded by 1.16 ns
at global routing, largely with clkbuf_1, on estimates that leave out the
pads' own new wires. Extracted, they stood 0.20 ns above the unpadded outer
write sides, and the routed leaf round padded every write side up to them
(leaf target 2.821 ns, against 2.723 in release 1.4). The fix chooses the
region pads again on the routed database for ``clk_cam``
(``CLOCK_REGION_REDO_CLOCKS``): a padded distribution above the latest
unpadded one loses its pads and is padded anew up to it, with no overshoot
allowed, since the new pad wires are still missing from the parasitics.

Trials
------

Figures from the flow's clock report at global routing (the routes'
estimates, so about 0.3 ns above the extracted figures) and the padding
targets of the tree and global-routing rounds.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - targets, tree / global route (``clk_core``)
     - ``clk_core`` at global route
     - ``clk_cam`` at global route
     - decision
   * - baseline
     - none
     - 4.067 / 4.323
     - 4.652, 0.783
     - 3.059, 0.445
     -
   * - T1
     - core 10 um from the west edge (was 156.4 um), same die
     - 3.857 / 4.184
     - 4.553, 0.763
     - 3.072, 0.411
     - kept
   * - T2
     - one stage per arm at the split
     - 4.071 / 4.679
     - 5.104, 0.827
     - 3.059, 0.410
     - dropped
   * - T3
     - second clkinv_16 beside each of the nine trunk stages
     - 4.498 / 4.801 (second inverters not yet joined)
     - 5.205, 0.815
     - 3.061, 0.397
     - dropped

- T1. The port's wire to the root select shrank from 156 to 10 um: the
  selection segment fell from 0.508 to 0.382 ns, and the trunk and
  everything below it are unchanged. ``clk_cam``, whose pin follows the
  core, stayed where it was.
- T2. At the tree the target moved by 4 ps, so halving the split stage's
  load buys nothing while its input carries two inverters. At global
  routing the two parallel wires of 900 um crowded the trunk's met3 tracks
  with their 0.6 um spacing, and the router took both, and the west arm's
  first net, onto met4 for 30 to 39 segments each (route guides), which
  cost 0.45 ns.
- T3. Every repair of the flow refuses a net with two drivers
  (RSZ-9360 at global routing, dont-touch or not), so the second inverters
  took only their inputs at the tree and were joined after the routed ECO
  by ``flow/clock_pairs.tcl``, which routes the nine output nets again
  (routed through GDS, extracted by the flow and by sign-off). The timer
  credits the pair: on the sign-off extraction the trunk to channel 3 took
  1.675 ns against 1.854 in the baseline, 0.03 ns a stage. The root select,
  whose net now has two inverter inputs, took 0.586 ns against 0.504. But
  the regions were padded at the tree, at global routing and in the routed
  ECO against the slower, unjoined trunk, and the channels, which pass six
  stages, gained more than the centre, which passes three: skew 0.793 ns
  and insertion 4.576 ns. Balancing after the join would need a padding
  round on the routed database with no repair behind it, for about 0.10 ns
  at best. Sign-off's structure check also lists the nine nets with two
  drivers, which a release would have to allow.

T1 with the camera fix, routed through GDS, gives on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - layout
     - ``clk_core`` insertion, skew
     - ``clk_cam`` insertion, skew
     - setup ss / hold ss / hold ff (ns)
   * - baseline
     - 4.329, 0.511
     - 3.062, 0.456
     - +0.776 / +0.423 / +0.113
   * - T1 with the camera fix
     - 4.237, 0.508
     - 2.869, 0.401
     - +0.760 / +0.430 / +0.107
   * - T3 (pairs), flow
     - 4.568, 0.819
     - 2.928, 0.415
     - +0.762 / +0.210 / +0.053

Segments of the latest sinks, T1 with the camera fix (flow extraction, ns):

.. code-block:: text

   region  selection trunk tap  gate  padding distribution leaf
   chan0   0.382     1.790 0     0.378 0.279   1.120        0.248
   chan3   0.382     1.794 0     0.378 0.260   1.052        0.345
   centre  0.382     0.855 0.259 0     0.997   0.959        0.785
   clk_cam 0.589     0.468 0.240 0.307 0.552   0.306        0.408

The trunk to the far taps (1.79 ns for 4.9 mm, 0.37 ns/mm) and the
distribution below the gates (1.05 to 1.12 ns) still limit ``clk_core``.

A whole sign-off of this layout (``-D layout=`` of T1's folder, without
``--record``) passed 29 checks and failed only ``record``, whose figures
were still release 1.6's (setup +0.912 ns at ss against +0.527 recorded,
and 1,546 excepted endpoints against 1,340). Its own clock table on the
sign-off extraction gave ``clk_core`` 4.303 ns with 0.532 ns of skew and
``clk_cam`` 2.903 ns with 0.421 ns. The spare cells were merged after it.

What was not run
----------------

- T2 went no further than global routing, and T3 was not balanced after
  its join; neither result says what a structure built for it would give.
- The trials used the routes' estimates at global routing and the flow's
  extraction, except T3 and the baseline, which also ran sign-off's
  extraction (``signoff run --only clocks``).
