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

Later whole runs
----------------

Three later whole runs with ``--record`` judged the same routed slice. Only the power configuration and the feed points changed between them, so timing, DRC, LVS and the bench figures are those above.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 28

   * - run
     - commit
     - power (mW)
     - IR drop, worst rail
     - verdict
   * - power averaged over the whole test
     - a37eb19
     - 48.8
     - 0.53%
     - SIGNOFF PASS
   * - power over the streaming window
     - 18ff805
     - 88.8
     - 0.715%
     - SIGNOFF PASS
   * - M7 landings every 10.224 um a rail
     - c224954
     - 88.8
     - 0.597% (VSS)
     - SIGNOFF PASS

The last run's worst-drop instances (``make worst-drop``) are repair buffers beside the lanes, not the banks, which were the worst before the landings were doubled:

.. code-block:: text

   VDD: 134860 supply pins, worst 3.61 mV (0.516%) at rebuffer15439
           3.61     40.58    125.01  rebuffer15439
           3.58     84.19    155.79  rebuffer10021
   VSS: 134860 supply pins, worst 4.18 mV (0.597%) at rebuffer10021
           4.18     84.19    155.52  rebuffer10021
           4.14     84.02    155.52  rebuffer15971

Before the landings were doubled, the worst VDD pins were the four west banks of set A (3.68 mV at ``u_banks.g_set[0].g_bank[0]``, whole-run average power) and the worst VSS pins were clock leaf buffers at x = 40.45 um. In the routed slice, 236 of the read register's 256 bits stand within 20 um of set B's east edge and 4 stand in the channel between the stacks. These figures rest on the banks' typical-only views and are estimates.
