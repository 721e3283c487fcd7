Top IR drop
===========

The top's whole sign-off run on commit c61d2b1 left only its static IR drop open: 15.6 mV on VDD and 15.4 mV on VSS, against 11.2 mV (1.6% of 0.7 V), at the workload's streaming power of 437 mW. The worst pins were the four slices, then the band's south edge. This record takes the drop apart at both places, shows that the slices' figure comes from the way the grid analysis feeds a hardened block, and clears the south edge with denser M5 straps. All figures rest on the typical-only SRAM views and the specification's memory power, so they are estimates.

The drop was solved again outside sign-off with the same open solver that sign-off runs, on sign-off's own database of that run (``layout/final.odb``), with its power of each instance (``power/instances.tsv``, plus the specification's memory power and the slice's own run's power), the bump feed points of ``signoff/scupper_ctu.power.toml`` and the kit's layer resistances (``flow/scupper_ctu/ir_feed.tcl``). That solution reads 15.3 and 15.4 mV at the slices and 12.4 and 11.9 mV at the worst band pins, against sign-off's 15.6, 15.4, 12.4 and 11.9 mV. The 0.3 mV at ``u_slice1`` on VDD comes from the feed points, which the solver takes as squares of 1.6 um.

Slices
------

Sign-off reports one pin for each slice, at its centre, at 13.0 to 15.6 mV. Its current file shows why. Each of the slice's 32 M6 supply pins per rail becomes a node at the pin's middle, and the slice's whole current enters the grid there, one column of nodes down the slice's centre (x = 66.444 um for ``u_slice0``). From there it runs along the slice's M6 pins to the M7 landings. Through the landing vias of ``u_slice0`` on VDD:

.. list-table::
   :header-rows: 1

   * - landing column x (um)
     - 17.9
     - 28.1
     - 38.3
     - 48.5
     - 58.8
     - 69.0
     - 79.2
     - 89.4
     - 99.7
     - 109.9
     - 120.1
   * - current (mA)
     - 2.2
     - 5.3
     - 1.6
     - 1.7
     - 26.2
     - 73.2
     - 10.3
     - 2.0
     - 1.1
     - 1.1
     - 4.1

Of 128.9 mA, 73.2 mA crosses the one column beside the centre, against 11.7 mA for each of the 11 columns if the current were spread. In the slice the current is drawn along its M6 straps by the cells below them and enters from every landing. The slice's own sign-off feeds it at exactly those 352 landings a rail, with ideal supplies, and its current file gives each landing's share (0.07 to 0.98 mA on VDD). Solved with each landing drawing that share instead, the slices read 8.4 mV on VDD and 8.5 mV on VSS at their worst landing, against 15.3 and 15.4 mV at their centres.

The placement of the slices' current is a fault of the sign-off command for hardened blocks. It stays open in ``signoff/pending`` under a reason that starts with ``tool:``, and ``make ir-feed`` stands in: it judges the slices at their landings and the band's cells against the same 1.6%, and shows the centre feed's figures beside them.

Band's south edge
-----------------

The worst band pins were the clock leaves and pin registers of the stream input along the south edge, at y = 3.5 to 4 um: ``clkbuf_leaf_11__019643_`` (170.5, 3.5) at 12.4 mV on VDD and ``clkbuf_0__019643_`` (146.7, 3.8) at 11.9 mV on VSS. On VDD they sit under a VSS bump, 50 um from the nearest VDD bumps, and on VSS under a VDD bump.

The grid's network (SPICE from the solver, solved in ngspice with KLU) gives the voltage of the nearest node on each layer above the worst pin:

.. list-table::
   :header-rows: 1

   * - part of the path
     - VDD at (170.5, 3.5), mV
     - VSS at (146.7, 3.8), mV
   * - bump feed points to M9 above the pin (M9 and M8 mesh)
     - 6.97
     - 5.60
   * - M9 to M8 to M7 (V8, V7)
     - 0.08
     - 0.30
   * - M7 to M6 (V6 and M6 to the strap)
     - 0.61
     - 0.68
   * - M6 to M5 (V5 and M5)
     - 1.57
     - 1.55
   * - M5 to M3 (V4, V3)
     - 0.91
     - 1.90
   * - M3 to M2 (V2 and the M2 rail)
     - 2.16
     - 1.54
   * - M2 to M1 and the pin
     - 0.07
     - 0.33
   * - total
     - 12.37
     - 11.90

The bump feed points are ideal sources, so their own part is nil. Over half of the drop lies in the M9 and M8 mesh. M8 and M9 already cover about a third of the area with each rail, at their 1.0 um wide-metal spacing, and a wider strap (up to 2.0 um) would add less than a tenth, so that part is set by the bump plan. The largest part below M7 is the path from M6 down to the rails: the M5 straps were one every 5.4 um a rail, and each M2 rail reached them through single-cut V2 and V3 stacks, 17.2 ohm a cut, after up to 2.7 um of 0.018 um rail.

The strip below y = 12 um draws 24.6 mW, about 1.8 mW for each 25 um of the edge. Its clock buffers draw 0.03 to 0.07 mW each (``clkbuf_leaf_11__019643_`` 0.033 mW, the root ``clkbuf_0__019643_`` 0.065 mW), so they are the worst pins because they stand there, not because they load the grid. Its 4,717 hold cells draw about 0.2 mW for each 25 um. Neither moving the clock buffers nor the hold cells would move the drop by more than a few tenths of a millivolt.

Fix: M5 straps every 2.7 um
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's M5 straps now give each rail one every 2.7 um (``flow/scupper_ctu/pdn.tcl``), which doubles the stacks from the rails and halves the rails' run to them. The top was rebuilt from its floorplan with that change alone and its drop solved in the same way, with the power of that layout's own instances (sign-off ``--only power,ir`` on it left out the slices' power, so its own figure of 9.35 mV is not comparable):

.. list-table::
   :header-rows: 1

   * - layout
     - band VDD (mV)
     - band VSS (mV)
     - slices at landings VDD / VSS (mV)
     - setup SS (ps)
     - hold FF (ps)
     - capture hold FF (ps)
     - overflow (edges)
     - router DRC
   * - c61d2b1, M5 every 5.4 um
     - 12.37
     - 11.90
     - 8.39 / 8.47
     - +8.2
     - +9.4
     - +9.4
     - 138
     - 0
   * - M5 every 2.7 um
     - 10.01
     - 9.95
     - 8.38 / 8.46
     - +3.8
     - +5.5
     - +9.8
     - 182
     - 0

The worst band pins are still the south edge's clock leaves and the root buffer (``clkbuf_leaf_13__019643_`` at (178.5, 3.5) on VDD, ``clkbuf_0__019643_`` at (146.4, 3.8) on VSS). The flow's own timing after the change, with the ECO, is within the closure margins; sign-off's figures follow from the whole run below.
