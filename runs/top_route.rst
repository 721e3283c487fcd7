Top clock tree and routing
==========================

The top was taken from its placement to GDS, with the slices' routed views and GDS. The global route of the first placement overflowed near the pins west of the junction, and the first detailed route could not close at one bitmap bank. Three changes of the layout, one of the clock tree repair and one of the routing reserves brought the top to a clean detailed route. A change of the flow's constraints and a timing ECO on the routed wires closed its timing.

Global routing overflow
-----------------------

A trial global route of the placed top, at the stock reserve of a quarter on every layer, ended with 2,902 tracks of overflow, the tightest at 114% near (224, 5) um. The congestion map put most of it in the bottom 20 um of the band between x = 200 and 280 um, on M2, M4 and M6. The nets there were the pin nets of ``in_data[640]`` to ``in_data[1023]`` and of output slot 0. The placer had pulled those pin registers across the junction toward slices 2 and 3 (``data_q`` at x = 290 to 310 um) and toward slice 0 (slot 0's ``output_bits_n`` at x = 164 to 216 um), so that some 600 pin nets ran side by side along the floor of the band.

Each stream pin's register is now held over its pins during global placement (``flow/scupper_ctu/placement_regions.tcl``), in 34 regions of 64 pins, 15 rows high. With the pin nets gone from the floor, the wires from the pin registers to the slices' input registers ran along it instead (444 nets below y = 30 um at the junction), so the registers that drive each slice are held in a strip under its pin edge as well. The regions are released after global placement, so that repairs can put buffers beside the registers.

The remaining overflow lay where the nets between the halves cross. About 2,500 nets cross the junction at x = 250 um, against some 2,600 horizontal tracks left by the stock reserve, so M4 to M7, which carry no standard cell pins, keep a reserve of a tenth in global routing. Cells beside the junction are held to 40% density during global placement, so that the crossing wires there do not compete with dense cell pins on M2 and M3.

Two placements of the transposer were tried and undone. Held in a region east of the bitmap store, its 4,096 flops packed against the region's east edge, and the global route overflowed by 433,623 tracks. A density limit of 30% over that region left cells that the legalizer could not place.

Hold repair
-----------

The clock tree reaches the registers about 650 ps after the clock pin at SS. Port budgets count from the mean arrival, and the 5% early and late derates on that latency, which no common path credits for a port, cost every stream input about 100 ps of hold at FF and SS. With a hold margin of 20 ps, repair marked 16,996 endpoints, most of them flops that the tree's own skew leaves closer than 20 ps, and stopped at its limit of 13,113 buffers. With a margin of 10 ps and the kit's delay cells freed for this repair, 2,192 endpoints took 4,717 hold cells. The capture crossings between the APB and core trees kept their hold (29.1 ps and 90.3 ps at FF, placement parasitics).

Detailed routing
----------------

The first detailed route stopped at 387 violations with unrouted nets. All but a few lay on the west pin edge of ``u_null_path.g_store[1]``, as M4 spacing and shorts, M4 and M5 end-of-line keep-outs and V5 cut spacing. That bank's pins, 0.144 um apart on M4, sat on one M5 track, so that each pin was reached by a via in the same column. The mirrored bank's pins lie between M5 tracks and had no violation. Moved half an M5 pitch, the bank routed clean.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 12 14 12

   * - run
     - setup WNS / TNS (ps)
     - hold FF (ps)
     - overflow
     - router DRC
     - cells
   * - stock placement, trial route
     - +41.9 / 0 (placed)
     - -13.6 (placed)
     - 2,902 tracks
     - not run
     - 60,262
   * - pin and slice regions, reserve 0.10
     - trial only
     - trial only
     - 15 tracks
     - not run
     - not read
   * - hold margin 20 ps, at global route
     - -18.1 / -2,670
     - -2.4
     - 96 edges
     - stopped
     - 77,989
   * - margin 10 ps, delay cells, approaches
     - -13.1 / -31
     - -2.2
     - 21 edges
     - 387, unrouted
     - 80,776
   * - bank pins off the M5 track
     - -10.6 / -54.1
     - +9.3
     - 25 edges
     - 0
     - 79,450
   * - APB outputs timed on scan_clk
     - +1.8 / 0
     - +8.5
     - 44 edges
     - 0
     - 75,624
   * - reset bypass cells, before the ECO
     - -10.5 / -98.6
     - +4.0
     - 101 edges
     - 0
     - not read
   * - timing ECO on extracted wires
     - +7.0 / 0
     - +5.9
     - 101 edges
     - 0
     - 79,093
   * - M7 every 10.224 um a rail
     - +6.6 / 0
     - +7.8
     - 44 edges
     - 0
     - 76,173
   * - APB inputs timed on scan_clk, final
     - +8.2 / 0
     - +9.4
     - 121 edges
     - 0
     - 78,512

Overflow counts gcell edges over the adjusted capacity after the repairs of the global routing step. Every one of them still had free tracks, and none was short of tracks. The routes left 25 to 121 such edges of one track each, scattered along columns about 70 um apart and at the bitmap banks' channel, which neither 250 congestion passes nor a lower reserve cleared.

The figures are from extracted parasitics at SS (setup) and FF (hold). On the final layout (commit c61d2b1) hold at SS is +29.2 ps, and scan capture meets hold by 65.0 ps from APB to core and by 83.9 ps from core to APB at FF. The banks and the schema store have typical-only views with a 10% derate, so these figures are estimates.

Sign-off
--------

The first whole sign-off ran on the layout of the fourth row, with the slice's views and GDS of that time. It ended with SIGNOFF FAIL: 24 checks passed, among them drc (no marker beyond the stock classes), lvs, routing (no violation), ir (1.321%, 9.2 mV, against 1.6%), power (38.8 mW), clocks and electrical. These failed:

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - check
     - report
     - what followed
   * - slack
     - setup in func at SS -4.4 ps (``out_ready`` to ``u_skid.out_slot_valid[0]``, 3 endpoints); output hold in shift -21.8, -34.3 and -44.1 ps at SS, TT and FF (``u_apb.prdata`` to ``apb_prdata``, up to 34 endpoints)
     - The APB registers sit on their own tree, some 400 ps ahead of the mean arrival of ``scan_clk``, and the flow never timed their outputs on that clock. The flow's constraints now time them on ``scan_clk`` too. On the rebuilt layout slack passes: setup +6.7 ps, hold +8.1 ps.
   * - structure
     - ``apb_paddr[0]`` and ``apb_paddr[1]`` unread
     - Listed as allowed, since the registers are words. Passes.
   * - crossings
     - 16 crossings from ``scan_in`` to the slices' ``scan_in`` pins unlisted; the raw resets reach 838 core and 158 APB registers
     - The chain inputs are listed for func. The resets stay open: synthesis merged the test-mode bypass of ``ctu_reset_sync`` into the logic behind it (an OA222 whose consensus term takes the raw pin), which needs a change of the RTL or of synthesis.
   * - bench
     - ``scan_clk`` had no ``period_ns`` in the design description
     - Given since; not run again here.
   * - levels
     - no run of the slice has judged this GDS
     - The slice was rebuilt during the run. On the top rebuilt with its new views and GDS, the slice's own run reads OPEN, which leaves the top open.
   * - record
     - no row for the top in the figures of runs
     - Written by a whole run with ``--record`` once the top is settled.

The top was then rebuilt from synthesis on the new constraints and the slice's new views. Sign-off's slack, structure, crossings, electrical, clocks and levels checks were run again on it; drc, lvs, ir, power, the bench and gate simulation were not.

Timing ECO
----------

The RTL change to the reset synchronizers (see Sign-off) moved the placement slightly, and the routed top then missed setup by 10.5 ps on 48 ``in_data`` endpoints and a few ``in_tag`` and ``in_slot_valid`` ones. Each path is a pin, its input buffer, four or five hold cells and the pin register. The register's clock arrives about 80 ps before the mean arrival that the port budget counts from at SS, but after it at FF, because its leaf net is long and wire-dominated. Hold repair at the clock tree step had added about 300 ps of delay at SS on placement estimates, and the routed wires left 46 ps of hold at FF on the same paths.

A timing ECO stage now runs between detailed routing and the filler cells (``tools/top/routed_eco.tcl``). It reads the constraints again with the port budgets on the built tree, repairs setup and hold on extracted parasitics with margins of 5 ps, routes the changed nets and extracts again. Its own extraction read -8.6 ps before and +9.0 ps after. The final report reads +7.0 ps setup at SS, +5.9 ps hold at FF and +9.3 ps hold at SS, with no router violation. Capture mode on that layout met hold by 83.3 ps from APB to core and by 53.3 ps from core to APB at FF.

Second whole sign-off
---------------------

The fixes for the first run's misses went in as follows. The flow's constraints time the APB outputs on ``scan_clk``. The configuration allows ``apb_paddr[1:0]`` unread and lists ``scan_in`` to the slices' chain inputs as a crossing in func. ``ctu_reset_sync`` builds its test-mode bypass from an inverter and an AO22 of the kit, instantiated by name as in ``ctu_clock_mux``, so that synthesis can no longer merge the bypass into the reset logic behind it.

A whole run on the layout of commit a37eb19, with the slice's recorded run, passed every check that it reached except ``ir``. It was stopped after 2,184 s, once the power window below was found, so ``mutants``, ``drc``, ``levels`` and ``record`` have no verdict from it.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 34 s
   PASS  crossings    9 of 9 items passed, 85 s
   PASS  bench        17 of 17 items passed, 396 s
   PASS  slack        45 of 45 items passed, 468 s
   PASS  lvs          7 of 7 items passed, 733 s
   PASS  power        4 of 4 items passed, 1063 s
   FAIL  ir           1 of 2 items passed, 1508 s
           fail drop/VSS: 1.8103 % (at most 1.6), 12.7 mV at u_slice2 (311.814, 159.981)
   PASS  routing      6 of 6 items passed, 1566 s
   PASS  gatesim      24 of 24 items passed, 1905 s
   PASS  sdc          22 of 22 items passed, 2184 s

The drop on VSS is worst at the four slices, 12.3 to 12.7 mV, against 6.5 to 6.9 mV on VDD at the same load (233 mW). The drop is read at one point of each slice, its centre, and there a VDD strap of M7 crosses the slice while the nearest VSS strap is 10.2 um away. The band's own cells drop up to 10.2 mV on VDD and 10.4 mV on VSS, at the bitmap banks and the schema store in the west of the band, and 3 to 6 mV elsewhere. These figures rest on the typical-only SRAM views and are estimates.

That run, like the first, took the workload's power as the average over the whole test. Rows stream for only a third of it, so the configurations of both levels now count power and IR from ``workload_start_ns`` to ``workload_end_ns`` (run record Power of each slice copy). On the slice this raised the power from 48.8 to 88.8 mW and the drop from 0.53% to 0.72% of the supply, still under its 0.8%.

Denser M7 landings and the final run
------------------------------------

With the power window in place, the top's IR run would carry each slice at 88.8 mW. Two changes went into the layout before the final run.

- The M7 straps over the slices now alternate VDD and VSS every 5.112 um, one twelfth of the slice pitch for each rail, in place of one sixth. Every copy still sees its landings at the same points, and the slice's feed points follow. The slice's own drop fell from 0.715% to 0.597%, and the top's global route left 44 gcell edges over the adjusted capacity, against 101.
- The first whole run on that layout missed shift-mode hold by 0.8 ps at FF, from ``apb_paddr[8]`` to ``u_apb.request_entry[5]`` (3 endpoints), because the flow timed the APB inputs only on their own clock. The flow's constraints now time them on ``scan_clk`` too, like the APB outputs, and the rebuilt top reads +8.2 ps setup and +9.4 ps hold.

The whole run on commit c61d2b1, with ``--record``, passed every check except ``ir``, which the pending list carries. Its setup slack is +4.1 ps and its hold slack +6.3 ps over both modes and all corners:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 434 s
   PASS  lvs          7 of 7 items passed, 749 s
   PASS  power        4 of 4 items passed, 830 s
   PASS  routing      6 of 6 items passed, 952 s
   PASS  gatesim      24 of 24 items passed, 1079 s
   OPEN  ir           0 of 2 items passed, 1163 s
           fail drop/VDD: 2.2346 % (at most 1.6), 15.6 mV at u_slice1 (189.132, 160.653)
           fail drop/VSS: 2.1991 % (at most 1.6), 15.4 mV at u_slice1 (189.126, 159.981)
   PASS  mutants      2 of 2 items passed, 2144 s
   PASS  clocks       13 of 13 items passed, 2258 s
   PASS  sdc          22 of 22 items passed, 2260 s
   PASS  drc          3 of 3 items passed, 2411 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN scupper_ctu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The IR run carries 437 mW: the top's own 82 mW over the window and each slice's 88.8 mW. The worst-drop instances (``make worst-drop``) are the four slices and then the clock leaves of the stream input registers along the south edge:

.. code-block:: text

   VDD: 210065 supply pins, worst 15.64 mV (2.235%) at u_slice1
          15.64    189.13    160.65  u_slice1
          15.32     66.44    160.65  u_slice0
          14.92    311.82    160.65  u_slice2
          13.00    434.51    160.65  u_slice3
          12.39    170.53      3.51  clkbuf_leaf_11__019643_
   VSS: 210065 supply pins, worst 15.39 mV (2.199%) at u_slice1
          15.39    189.13    159.98  u_slice1
          11.92    146.72      3.78  clkbuf_0__019643_

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - layout and load
     - slices, VDD / VSS (mV)
     - band, worst (mV)
     - verdict
   * - M7 every 20.448 um, whole-run average (233 mW)
     - 6.9 / 12.7
     - 10.2 / 10.4
     - 1.81%, fail
   * - M7 every 10.224 um, streaming window (437 mW)
     - 15.6 / 15.4
     - 12.4 / 11.9
     - 2.23%, open

The drop at the slices is read at the one point where each slice's current enters the top's grid, in the middle of its M6 pins. With one landing of each rail 2.6 um from that point, the two rails now read alike. The band's worst cells stand along the south edge, about 20 um below the first row of bumps, where the stream input registers and their clock leaves are dense. Closing 1.6% needs about 30% less drop at the slices and 10% less at the south edge, from more metal or vias between the bumps and M7, or from more bumps than the plan's 50 um checkerboard. That is not done. The figures rest on the typical-only SRAM views and are estimates.
