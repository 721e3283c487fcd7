Top placement
=============

The top's outline follows from the slice's placed outline. Four slices of 110.70 um with channels of 11.988 um give a slice pitch of 122.688 um, and the 2:1 die is 501.12 x 250.56 um. The band below the slices is 73.6 um deep.

The band was first sized at 65 um, and a trial global route overflowed badly at the junction where the 1,024 wires between the halves cross. The band was then sized for those wires at 40% of the M4 and M6 tracks (70.2 um), and a soft blockage keeps the junction at x = 230 to 270 um free of cells. A trial global route of that placement still ended with 7,656 tracks of overflow, the tightest at 113% near the pins around x = 219 um.

Two moves of the plan's floorplan were tried and undone. A fence that held the transposer over ``in_data[63:0]`` raised the overflow from about 12,000 to 287,000 tracks, so the transposer is left to the placer. The bitmap store placed in slice 0's output corridor left 153 gcell edges short, so it stands west of that corridor, which makes the path from the store to the transposer long (about 250 um).

The first placement also showed the two test clock muxes folded by synthesis into one OA222 cell, so that an idle clock's path stayed live. The mux is now an AO22 and an inverter instantiated by name (commit 0c3e7a4).

.. list-table::
   :header-rows: 1

   * - run
     - WNS before repair (ps)
     - WNS after repair (ps)
     - TNS after (ps)
     - hold at FF (ps)
   * - four top chains (commit 42e16fc)
     - -97.7
     - +37.5
     - 0
     - -13.4
   * - eight top chains (commit fc0aabc)
     - -93.2
     - +41.9
     - 0
     - -13.6

Before repair the worst paths were long in the RTL: the schema read plus the popcount and adder in the loader, the null path into the skid's slot 0 (12 levels), the merge tags (8 to 10 levels) and the control logic into ``in_ready`` (19 levels). Hold at FF misses by up to 13.6 ps on one-level paths inside the control unit and on ``in_data`` port paths, before hold repair.

The top's own 19,297 scan flops of this run first went into four chains of 4,824 or 4,825, against 2,452 in each slice chain. The top now has eight chains of 2,412 or 2,413 flops, within 2% of the slices' chains, and the scan ports grew to 24. The reverse-path fix of commit 75d415c added five registers, so the builds since have 19,302 scan flops (synthesis of commits 75d415c^ and 75d415c, 19,297 and 19,302 flops without an asynchronous clear).

Scan capture, timed by the project's own script with ``test_mode`` = 1 and ``scan_en`` = 0 and ideal clocks, meets setup with 3.7 ns to spare and holds the crossings between the APB and core domains by 35.4 ps at FF. After the clock tree, the two domains' trees must match within that margin.

Not run at this stage: clock tree, routing, IR and sign-off timing.
