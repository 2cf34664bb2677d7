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
