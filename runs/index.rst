Runs
====

Each row is one run of the flow that decided something. Timing is at the slow corner (setup) and the fast corner (hold), with 5% OCV and 20 ps of setup uncertainty. Placed figures use placement parasitics and ideal clocks. The banks and stores have typical-only views with a 10% derate, so every figure that rests on them is an estimate. The overflow column counts the gcell edges whose routed demand exceeds the adjusted capacity, the tracks that are left once the global router's reserve on each layer is taken off, after the repairs of the global routing step. It does not count edges over their physical tracks: the router's final report for every top route in the table states that each such edge still has free tracks (excerpt in the tools' logs), and the detailed router then finishes without a violation.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 9 10 10 9 8 16

   * - run
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - slice, stacks flush north
     - 508d008
     - placement
     - -53.9
     - -7,675
     - not read
     - not run
     - not run
     - not read
   * - slice, stacks centred
     - 508d008
     - placement
     - -27.0
     - -242
     - -0.6
     - not run
     - not run
     - 8,234
   * - top, 4 top chains
     - 42e16fc
     - placement
     - +37.5
     - 0
     - -13.4
     - 7,656 tracks (trial global route)
     - not run
     - 11,047
   * - top, 8 top chains
     - fc0aabc
     - placement
     - +41.9
     - 0
     - -13.6
     - not run
     - not run
     - 11,210
   * - slice, routed
     - 738b1e1
     - final, extracted
     - +15.2
     - 0
     - +11.8
     - 0
     - 0
     - 9,281
   * - top, routed
     - 738b1e1
     - final, extracted
     - -10.6
     - -54.1
     - +9.3
     - 25 edges of one track
     - 0
     - 13,066
   * - top, routed, timing ECO
     - 4f801c6
     - final, extracted
     - +7.0
     - 0
     - +5.9
     - 101 edges of one track
     - 0
     - 13,109
   * - top, M7 every 10.224 um
     - c224954
     - final, extracted
     - +6.6
     - 0
     - +7.8
     - 44 edges of one track
     - 0
     - 12,886
   * - top, M5 every 2.7 um
     - a4e0c8f
     - final, extracted
     - +3.8
     - 0
     - +5.5
     - 182 edges of one track
     - 0
     - 13,360
   * - top, M5 every 2.7 um, reset feedthrough timed in shift
     - 36c2252
     - final, extracted
     - +3.6
     - 0
     - +5.5
     - 16 edges of one track
     - 0
     - 13,164
   * - top, M5 every 2.736 um on the track grid (not kept)
     - a4e0c8f with the pitch changed
     - final, extracted
     - +3.3
     - 0
     - +9.8
     - 571 edges of one track
     - 0
     - not read
   * - top, shorter clock tree, M5 every 2.736 um (not kept)
     - a4e0c8f with the tree and pitch changed
     - final, extracted
     - +6.0
     - 0
     - +8.8
     - 150 edges of one track
     - 0
     - not read
   * - slice, release 1.0, clean checkout (layout of 36c2252)
     - dbfa2b4
     - sign-off
     - +30.4
     - 0
     - +11.4
     - as 36c2252
     - 0
     - 9,281
   * - top, release 1.0, clean checkout (layout of 36c2252)
     - dbfa2b4
     - sign-off
     - +3.7
     - 0
     - +6.7
     - as 36c2252
     - 0
     - 13,164
   * - slice with spares, before the routed ECO
     - 953d5da
     - final, extracted
     - +3.9
     - 0
     - +11.7
     - 24 edges of one track
     - 0
     - 9,323
   * - slice, no spares (control, not kept)
     - 953d5da with the slice's spare step left out
     - final, extracted
     - +25.1
     - 0
     - +9.0
     - 22 edges of one track
     - 0
     - not read
   * - slice, release 1.1, clean checkout
     - b264f4a
     - sign-off
     - +40.6
     - 0
     - +11.5
     - 24 edges of one track
     - 0
     - 9,448
   * - top, no spares (control, not kept)
     - 953d5da with the top's spare step left out
     - final, extracted
     - +6.1
     - 0
     - +9.9
     - 458 edges
     - 0
     - not read
   * - top, release 1.1, clean checkout
     - b264f4a
     - sign-off
     - +3.4
     - 0
     - +6.8
     - 374 edges
     - 0
     - 12,986
   * - slice, release 1.1 cut again, clean checkout
     - a59702e
     - sign-off
     - +40.6
     - 0
     - +11.5
     - 24 edges of one track
     - 0
     - 9,448
   * - top, release 1.1 cut again, clean checkout
     - a59702e
     - sign-off
     - +3.4
     - 0
     - +6.8
     - 374 edges
     - 0
     - 12,986
   * - slice, spares on a 22 um grid without the offset grid (trial, taken by commit 6cce691)
     - a59702e with the slice's spare plan changed
     - sign-off, slack only
     - +31.2
     - 0
     - +12.4
     - 27 edges of one track
     - 0
     - not read
   * - top, routed ECO with a 10 ps hold margin (trial, not kept)
     - a59702e with the top's ECO margin changed
     - final, extracted
     - +5.2
     - 0
     - +4.9
     - 374 edges
     - 0
     - not read
   * - slice, release 1.0 built again for its power split
     - dbfa2b4
     - sign-off, power and slack only
     - +30.4
     - 0
     - +11.4
     - not read
     - not run
     - not read
   * - slice, 22 um grid without the offset grid, clean checkout
     - 6cce691
     - sign-off
     - +31.2
     - 0
     - +12.4
     - 27 edges of one track
     - 0
     - 9,482
   * - top on that slice, ECO hold margin 5 ps
     - 6cce691
     - sign-off, slack only
     - +7.7
     - 0
     - +8.8
     - 13 edges
     - 0
     - not read
   * - top on that slice, ECO hold margin 10 ps
     - 7cdbe1a
     - sign-off
     - +7.7
     - 0
     - +9.5
     - 13 edges
     - 0
     - 13,394
   * - slice, threshold-voltage recovery after the routed ECO
     - b687f81
     - sign-off, power, IR, slack and electrical only
     - +31.2
     - 0
     - +12.4
     - 27 edges of one track
     - 0
     - 9,482
   * - top on that slice
     - b687f81
     - sign-off, slack only
     - -6.2
     - -59.4
     - +9.7
     - 92 edges
     - 0
     - not read
   * - top, routed ECO on port budgets read after extraction
     - 327e901
     - sign-off, slack only
     - +0.5
     - 0
     - +9.7
     - 92 edges
     - 0
     - not read
   * - slice, release 1.1 cut again
     - 3a6b91e
     - sign-off
     - +31.2
     - 0
     - +12.4
     - 27 edges of one track
     - 0
     - 9,482
   * - top, release 1.1 cut again
     - 3a6b91e
     - sign-off
     - +0.5
     - 0
     - +9.7
     - 92 edges
     - 0
     - 13,399
   * - top, repaired RTL laid out anew
     - 444da02
     - sign-off
     - +1.9
     - 0
     - +7.0
     - 294 edges
     - 0
     - 13,311
   * - slice, release 1.2, release checkout
     - 9818d09
     - sign-off
     - +31.2
     - 0
     - +12.4
     - 27 edges of one track
     - 0
     - 9,482
   * - top, release 1.2, release run
     - 9818d09
     - sign-off
     - +1.9
     - 0
     - +7.0
     - 294 edges
     - 0
     - 13,311

Records
-------

.. toctree::
   :maxdepth: 1

   slice_lanes
   slice_placement
   top_placement
   workload_toggles
   slice_route
   top_route
   slice_copy_power
   top_ir
   ir_hotspots
   release_1_0
   spare_cells
   release_1_1
   reset_crossing_repair
   release_1_2
