Slice clock tree, routing and sign-off
======================================

The slice was taken from placement through the clock tree, routing, fill and GDS, and its LEF and Liberty views were written one corner per session from the constraints without drivers. The clock tree was built at both corners, with the banks' clock pins disconnected before the tree and hung on the register tree after it, and timing was repaired after the tree with the port budgets following the tree's mean arrival. The figures below come from the build of commit 738b1e1 from a clean checkout.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - notes
   * - placement, placement parasitics, ideal clocks
     - -62.5
     - not read
     - before the repair that follows the tree
   * - global route
     - +9.4
     - +14.8
     - propagated clocks
   * - final, extracted
     - +15.2
     - +11.8
     - 58,194 cells, 61.6% utilization, router violations 0

The placed figure is worse than the trial placement's -27.0 ps (runs: Slice placement), because the floorplan of commit f7ad2db set the bank pitch in the stacks to 128 rows instead of 125. The repair after the clock tree closes it, so placement is no longer the stage that judges the slice.

A whole sign-off run of the slice on that layout gave setup +30.4 ps and hold +11.4 ps over both modes and corners, static IR drop 0.56% of the supply (limit 0.8%, fed at the top's M7 landings on the slice's M6 straps), 48.8 mW on the workload, clock latency 240 ps and skew 30 ps. DRC, LVS, routing, grid, placement, macros, clocks, electrical, crossings, structure, equivalence and the rtl check passed. The bench, gate simulation and mutant checks of that run failed to build because the round-trip case file grew while the run was reading an older bench, and the record check failed because ``runs/signoff.csv`` had no row for the slice. The bench, coverage and mutant checks pass on the committed bench (CI build of commit 738b1e1). These IR and power figures rest on the banks' typical-only views and are estimates.

Not run: a whole sign-off run with ``--record`` on the committed bench.
