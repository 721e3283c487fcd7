Top clock tree and routing
==========================

The top was taken from its placement to GDS, with the slices' routed views and GDS. The global route of the first placement overflowed near the pins west of the junction, and the first detailed route could not close at one bitmap bank. Three changes of the layout, one of the clock tree repair and one of the routing reserves brought the top to a clean detailed route with 9 setup endpoints open by up to 10.6 ps.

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
   * - bank pins off the M5 track, final
     - -10.6 / -54.1
     - +9.3
     - 25 edges
     - 0
     - 79,450

Overflow counts gcell edges over the adjusted capacity after the repairs of the global routing step. Every one of them still had free tracks, and none was short of tracks. The final route left 25 such edges of one track each, scattered along columns about 70 um apart and at the bitmap banks' channel, which neither 250 congestion passes nor a lower reserve cleared.

The final figures are from extracted parasitics at SS (setup) and FF (hold). Hold at SS is +27.0 ps. The 9 endpoints that miss setup all start at a port: ``out_ready`` into the enables of ``u_skid``'s slot clock gates and its ``out_slot_valid`` and ``out_last`` registers (-10.6 ps), and one bit each of ``in_data``, ``in_tag`` and ``in_last`` into their pin registers (-8.4 ps, hold delay on the path). Scan capture meets hold by 123.9 ps from APB to core and 86.8 ps from core to APB at FF. The banks and the schema store have typical-only views with a 10% derate, so these figures are estimates.

Not run at this stage: the whole sign-off, whose results stand in the table of runs and in the pending list.
