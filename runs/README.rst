Runs
====

One row per run that decided something. Each has its record beside this
file. Slacks are at ss (1.60 V, 100 C) with 5% OCV and the specification's
uncertainty; area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (mm2)
   * - 001 first synthesis
     - 6c7c904
     - synthesis
     - +0.28 (estimate, 16 edges)
     - 0
     - n/a
     - n/a
     - n/a
     - 0.643 (16 edges)
   * - 002 region assignment
     - a0c745b
     - global placement
     - -11.4, then -0.002
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.643
   * - 003 placement at 16 edges
     - a0c745b
     - global placement
     - +0.290
     - 0
     - not run
     - 80 edges (trial route)
     - not run
     - 0.643
   * - 004 first whole sign-off
     - f64db86
     - GDS, whole sign-off
     - +0.892
     - 0
     - +0.398 ss, +0.093 ff; shift -0.589
     - 0
     - 0
     - 0.703
   * - 005 clock tree trials
     - 6122749
     - clock tree (placed layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.556 (synthesis)
   * - 006 first routed run
     - 6122749
     - GDS
     - +2.114
     - 0
     - +0.976 ss, +0.328 ff
     - 0 (5181 tracks over the adjusted capacity)
     - 0
     - 0.764 (with taps)
   * - 007 clock balance in the ECO
     - 6122749
     - GDS
     - +0.895
     - 0
     - +0.448 ss, +0.105 ff
     - 0
     - 0
     - 0.705
   * - 008 partial sign-off, c3
     - 6122749
     - GDS
     - +0.051 (sign-off +0.248)
     - 0
     - +0.393 ss, +0.113 ff (sign-off +0.107)
     - 0
     - 0
     - 0.788 (with taps)
   * - 009 routed hand-off layout
     - 6122749
     - GDS
     - +0.863 (sign-off +0.978)
     - 0
     - +0.433 ss, +0.103 ff (sign-off +0.099)
     - 0 (3346 tracks over the adjusted capacity)
     - 0
     - 0.727
   * - 010 final whole sign-off
     - 6122749
     - GDS, whole sign-off, own checks
     - +0.978
     - 0
     - +0.386 ss, +0.103 ff; shift +0.099
     - 0
     - 0
     - 0.727
   * - 011 clock decomposition of run 010
     - 6122749
     - analysis of the run 010 layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 012 own clock network, straight trunk
     - working tree on c1ccc22
     - GDS, own clock table
     - +0.335
     - 0
     - +0.474 ss, +0.101 ff
     - 0 (2034 tracks over the adjusted capacity)
     - 0
     - 0.788 (with taps)
   * - 013 trunk kept on the clock layers
     - working tree on c1ccc22
     - GDS, own clock table and power ratio
     - +0.388
     - 0
     - +0.380 ss, +0.111 ff
     - 0 (2436 tracks over the adjusted capacity)
     - 0
     - 0.790 (with taps)
   * - 014 balanced trunk
     - working tree on 00dfef7
     - GDS, own clock table and power ratio
     - +0.552
     - 0
     - +0.405 ss, +0.108 ff
     - 0 (2511 tracks over the adjusted capacity)
     - 0
     - 0.789 (with taps)
   * - 015 always-on leaf gates kept whole
     - working tree on 64d9c47 (netlist before it)
     - GDS, own clock table and power ratio
     - +0.522
     - 0
     - +0.479 ss, +0.107 ff
     - 0 (2049 tracks over the adjusted capacity)
     - 0
     - 0.784 (with taps)
   * - 016 first release run
     - 0fe1477
     - GDS, whole sign-off stopped before DRC and LVS
     - sign-off slack passed
     - 0
     - sign-off slack passed
     - 0
     - not run
     - n/a
   * - 017 release 1.0, whole sign-off and own checks
     - 3d0cac4
     - GDS, whole sign-off (SIGNOFF PASS, 29 checks), own checks, hand-off
     - +0.60
     - 0
     - +0.42 ss, +0.10 ff; shift +0.10
     - 0
     - 0
     - 0.740
   * - 018 distribution below the taps, trials A to I
     - 067c660 and its working tree (9a59e88)
     - clock tree (A to G), GDS (D, H, I), own clock table and power ratio
     - +0.445 (I, flow extraction)
     - 0
     - +0.39 ss, +0.12 ff (I, flow extraction)
     - not read
     - 0 (I, router)
     - not read
   * - 019 release 1.1, whole sign-off and own checks
     - 9a59e88
     - GDS, whole sign-off (SIGNOFF PASS, 29 checks), own checks, hand-off
     - +0.55
     - 0
     - +0.37 ss, +0.11 ff; shift +0.11
     - 0
     - 0
     - 0.743
   * - 020 write-side gates and event-register gates, trials A to D
     - df43c89 and e7a904f with their working tree
     - GDS (A to D), own clock table and power ratio
     - +0.88 (D, flow report)
     - 0
     - not read
     - not read
     - 0 (D, router)
     - not read
   * - 021 release attempt, port_buffers failed at scan_out[6]
     - e7a904f
     - GDS, whole sign-off (SIGNOFF FAIL, electrical), own checks
     - +0.93
     - 0
     - +0.39 ss, +0.11 ff; shift +0.065
     - 0
     - 0
     - 0.743
   * - 022 second release attempt, shift port skew and a cam3_valid setup path failed
     - 28c107e
     - GDS, whole sign-off (SIGNOFF FAIL, slack and clocks)
     - -0.65
     - -0.87
     - +0.42 ss, +0.12 ff
     - 0
     - 0
     - 0.745
   * - 023 release 1.2, whole sign-off and own checks
     - b37d03c
     - GDS, whole sign-off (SIGNOFF PASS, 29 checks), own checks, hand-off
     - +0.93
     - 0
     - +0.41 ss, +0.10 ff; shift +0.10
     - 0
     - 0
     - 0.745
   * - 024 leaf padding target capped below the latest unpadded leaf (dropped)
     - 0e9a510 with two flow changes
     - GDS, own clock table on the flow's extraction
     - +0.78 (flow)
     - 0
     - +0.46 ss, +0.12 ff (flow)
     - 0
     - 0
     - not read
   * - 025 release attempt, clk_core skew lost to the register bank's gate
     - 79cd794
     - GDS, whole sign-off (SIGNOFF PASS, 29 checks), own checks (clock table failed)
     - +0.45
     - 0
     - +0.37 ss, +0.11 ff; shift +0.11
     - 0
     - 0
     - 0.749
   * - 026 release 1.3, whole sign-off and own checks
     - 2d1077c
     - GDS, whole sign-off (SIGNOFF PASS, 29 checks), own checks, hand-off
     - +0.49
     - 0
     - +0.43 ss, +0.11 ff; shift +0.11
     - 0
     - 0
     - 0.744
   * - 027 camera arms, trunk spacing and padding rounds, trials T1 to T5
     - 1eaf898 with flow changes, then 66fa12c and 3b99782
     - GDS, own clock table on the flow's and the sign-off extraction, sign-off slack
     - +0.53 (T2, T5)
     - 0
     - +0.11 ff (T2, T5)
     - 0
     - router 0 (T5)
     - not read
   * - 028 release 1.4, whole sign-off and own checks
     - 3b99782
     - GDS, whole sign-off (SIGNOFF PASS, 29 checks), own checks, hand-off
     - +0.53
     - 0
     - +0.42 ss, +0.11 ff; shift +0.11
     - 0
     - 0
     - 0.744
   * - 029 ECO 1, counter clear on release 1.4's layout, trials T1 to T7
     - afa63aa with script changes, then 015957d
     - ECO to GDS on run 028's database, partial sign-off of the ECO, own checks on T7
     - +0.53 (T7)
     - 0
     - +0.42 ss, +0.11 ff (T7)
     - 0
     - router 0 (T7)
     - 0.744 (T7)
   * - 030 release 1.5, first attempt
     - 015957d
     - release 1.4 signed off again (SIGNOFF PASS, 29 checks); the ECO's sign-off failed on power and IR drop (workload name), 27 passed
     - +0.53
     - 0
     - +0.42 ss, +0.11 ff; shift +0.11
     - 0
     - 0
     - 0.744
   * - 031 release 1.5, both whole sign-offs and own checks
     - 69b9bc3
     - release 1.4 (SIGNOFF PASS, 29 checks) and the ECO (SIGNOFF OPEN, 29 passed, goal on rerouted nets open), own checks, new-logic mutants, hand-off
     - +0.53
     - 0
     - +0.42 ss, +0.11 ff; shift +0.11
     - 0
     - 0
     - 0.744
   * - 032 spare cells on release 1.5, trials and whole sign-off
     - d7cc4d3
     - 47 clusters, 705 cells; tie nets routed with every other net held; SIGNOFF FAIL only on the unrecorded figures
     - +0.52
     - 0
     - +0.42 ss, +0.11 ff; shift +0.11
     - 0
     - 0
     - 0.749
   * - 033 ECO 2 in metal on the spares, mapping and whole sign-off
     - 91f8946
     - eight spares, 23 nets; equivalence proved; SIGNOFF FAIL only on the unrecorded figures; own checks after the case fix
     - +0.52
     - 0
     - +0.42 ss, +0.11 ff; shift +0.11
     - 0
     - 0
     - 0.749
   * - 034 release 1.6, four whole sign-offs two at a time, own checks
     - 68c660e
     - release 1.4 (PASS, 29), ECO 1 (OPEN, goal on rerouted nets), spare stage (PASS, 30), ECO 2 (PASS, 30); mutants of both ECOs; hand-off from ECO 2
     - +0.52
     - 0
     - +0.42 ss, +0.11 ff; shift +0.11
     - 0
     - 0
     - 0.749
   * - 035 release 2.0 clock trials
     - 4479bab to 0fc8429
     - folded sources equal release 1.6's copy but for revision 3; core 10 um from the west edge kept (clk_core 4.237 ns, flow extraction), one stage per arm and paired stages dropped; camera pads chosen again on the routed layout (clk_cam 3.062 to 2.869 ns); whole sign-off of the kept layout without spares fails only its record
     - +0.91 (sign-off)
     - 0
     - +0.40 ss, +0.10 ff
     - 0
     - 0
     - 0.741
   * - 036 release 2.0, one whole sign-off, own checks, new-line mutants
     - 11f8df1
     - SIGNOFF PASS (29); spares in the base flow, 1833 of 1833 pins reached; clk_core 4.364 ns, clk_cam 2.938 ns; 39 of 39 and 116 of 116 mutants killed
     - +0.66
     - 0
     - +0.41 ss, +0.10 ff; shift +0.10
     - 0
     - 0
     - 0.744
   * - 037 release 2.1 attempt
     - b714b3a
     - SIGNOFF FAIL (27 of 29): functional setup -1.49 ns from 4.5 ns of shift hold cells on camera-to-core D paths, shift port skew 1.55 ns; both from the repair string in front of the core root select
     - -1.49
     - -14.39
     - +0.10 ff
     - 0
     - 0
     - 0.749
   * - 038 release 2.1 attempt
     - 9f82224
     - SIGNOFF PASS (29) with both strings removed (shift port skew 0.23 ns); own clock table misses clk_core skew (0.627 ns) on top of the insertion delay; unit mutants stopped by a make recipe error
     - +0.76
     - 0
     - +0.42 ss, +0.11 ff; shift +0.11
     - 0
     - 0
     - 0.747
   * - 039 release 2.1, one whole sign-off, own checks
     - 475b2df
     - SIGNOFF PASS (29); clk_core region pads chosen again on the routed layout; clk_core 4.256 ns, skew 0.537 ns, clk_cam 2.942 ns; shift port skew 0.16 ns; unit mutants at b127401
     - +0.74
     - 0
     - +0.43 ss, +0.10 ff; shift +0.10
     - 0
     - 0
     - 0.748
   * - 040 layout revision 5, first layout
     - ecfc3ea
     - SIGNOFF PASS (29); global placement spread the cells (HPWL 3.90 m, routed wire 5.21 m); clk_core 4.530 ns, skew 0.583 ns; clk_cam 3.064 ns, over its target; unit mutants 39, 118 and 11 killed
     - +0.63
     - 0
     - +0.41 ss, +0.11 ff; shift +0.11
     - 0
     - 0
     - 0.767
   * - 041 release 2.2, one whole sign-off, own checks
     - 1676d95
     - SIGNOFF PASS (29); global placement timing-driven only (HPWL 2.95 m, routed wire 4.15 m); clk_core 4.318 ns, skew 0.537 ns, clk_cam 2.975 ns; scan_clk 1.08 ns later in shift (port buffer placed 440 um from its pin); unit mutants 39, 118 and 20 killed
     - +0.84
     - 0
     - +0.46 ss, +0.11 ff; shift +0.11
     - 0
     - 0
     - 0.742
   * - 042 raywrite and drops runs, RTL unchanged
     - 184ca01
     - simulation only; two faults that passed CI now fail (ray-table write data, discards); ray-table data and discard mutants 6 of 6 killed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
