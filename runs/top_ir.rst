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

A design review of the changed plan proposed giving the slice's abstract its supply pins only at the landings, so that the analysis itself would feed the slice there. On a scratch copy of the layout with such an abstract, the analysis tied all 352 pin shapes of each rail to the slice's one node through 1 mOhm, so the landings acted as if the slice's M6 had no resistance: the slices read 2.0 to 2.9 mV, and the band 12.0 and 11.6 mV. That is below the 8.4 mV that the worst landing reads when each landing draws its own share, so it would hide drop, and the abstract keeps its whole straps.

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

M5 straps on the track grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~

2.7 um is 56.25 M5 tracks, so most straps stand off the track grid (design review R24). A build with straps every 2.736 um (57 tracks), each centred on a track, routed with no router violation, but its global route left 571 gcell edges over the adjusted capacity against 182, and setup at SS was +3.3 ps against +3.8 ps, with hold at FF +9.8 ps against +5.5 ps. The pitch stays at 2.7 um.

Shorter clock tree
~~~~~~~~~~~~~~~~~~

The tree reached the top's registers about 650 ps after ``clk`` at SS. The placer had put the core clock mux near ``scan_clk`` and ``test_mode`` on the west edge, so the clock ran about 300 um west to the mux (163 ps at its output), two levels brought it back to the middle of the band (325 ps), and nine more reached the registers. The slices' pins came off the tree at 386 to 406 ps, about their own insertion delay (250 ps) ahead of the registers.

The attempt moved the mux beside the ``clk`` pin before the tree was built and fed the four slice pins from a fixed branch of three BUFx16f: a root at the top of the band and one driver between each pair of slice pins, which the tree builder balanced the registers against. The flow also read the constraints again after global routing, so that hold repair there counted the port budgets from the register nearest the mean arrival on the routed estimates. Built on the M5 straps at 2.736 um:

.. list-table::
   :header-rows: 1

   * - figure
     - c61d2b1 (M5 at 5.4 um)
     - kept tree, M5 at 2.7 um
     - shorter tree, M5 at 2.736 um
   * - register insertion, routed, SS early / late (ps)
     - 597 / 693
     - not read
     - 428 / 504
   * - hold cells in the final layout
     - 9,437
     - 12,882
     - 8,545
   * - hold cells in the strip x = 150 to 250 um, y < 12 um, and their power
     - 1,797, 0.76 mW
     - 2,042, 0.93 mW
     - 2,654, 1.66 mW
   * - flow setup at SS / hold at FF (ps)
     - +8.2 / +9.4
     - +3.8 / +5.5
     - +6.0 / +8.8
   * - scan capture hold at FF, APB to core / core to APB (ps)
     - 65.0 / 83.9
     - 119.3 / 69.9
     - 17.2 / 23.7
   * - worst band pin, VDD / VSS (mV, landing-fed check)
     - 12.3 / 11.8
     - 10.0 / 9.8
     - 10.6 / 10.9

The shorter tree cut the latency by a third, but the hold repair at global routing put more hold cells on the stream inputs, along the south edge, where they drew 1.66 mW in the strip against 0.93 mW, and the band's VSS drop came to 10.9 mV with the slices fed at their landings and 11.1 mV under the centre feed that sign-off applies, 0.1 mV under the limit. The total count of hold cells moves by thousands between builds that differ only in the grid, so it does not rank the trees. Sign-off slack, clocks and parasitics passed on a build of the tree alone (on the M5 straps at 5.4 um), with setup +10.4 ps and hold +4.9 ps. The tree was not kept: the south edge's drop is the open item, and the attempt made it worse. A trial that chose the port budgets' register again after global routing on the kept tree added hold cells (9,418 to 9,977), so that change went with the tree.

Whole runs
~~~~~~~~~~

The top's whole run on the layout with M5 every 2.7 um (commit a4e0c8f's layout, run from a checkout of commit 041fd87 with the slice's recorded run) ended SIGNOFF OPEN: 28 checks passed, among them drc, lvs, routing, crossings, mutants (27 of 30 and 18 of 20), coverage, equivalence and levels, and ``ir`` was open under its ``tool:`` row alone. Setup was +4.4 ps at SS (``in_data[6]``) and hold +6.0 ps, over both modes and all corners, at 439 mW:

::

    fail drop/VDD: 2.235 % (at most 1.6), 15.6 mV at u_slice1 (189.132, 160.653)
    fail drop/VSS: 2.1993 % (at most 1.6), 15.4 mV at u_slice1 (189.126, 159.981)
    SIGNOFF OPEN scupper_ctu (not signed off): 28 passed; open: ir

Under the command's own figure, the band's worst cells are ``clkbuf_leaf_13__019643_`` at (178.5, 3.5) with 10.03 mV on VDD and ``clkbuf_0__019643_`` at (146.4, 3.8) with 9.96 mV on VSS, within 11.2 mV. Flat timing on that run's netlists and parasitics then found one path short: the reset gate from ``rst_n`` to ``in_ready``, a path from port to port with no register on it, missed hold in shift at FF by 3.6 ps (``rst_n -> in_ready``, +3.3 ps on the c61d2b1 layout). The flow never timed it, since its constraints put ``in_ready`` and ``out_valid`` on ``clk`` alone. They now give the two outputs the early side on ``scan_clk`` as well (commit 36c2252). The rebuilt top had flow setup +3.6 ps and hold +5.5 ps, no router violation and 16 gcell edges over the adjusted capacity. On it, sign-off's slack check read +3.7 and +6.7 ps, flat timing passed with +3.8 ps at worst and +9.6 ps for shift hold at FF, and the landing-fed check read the band at 10.2 mV (VDD) and 9.8 mV (VSS) and the landings at 8.4 and 8.5 mV. The clean-checkout ``make signoff`` of commit 36c2252 built that layout again and gave the figures in the README.

Worst-drop instances before the change (the whole run of commit c61d2b1):

.. include:: ir/c61d2b1/scupper_ctu.rst

Worst-drop instances after it (the clean-checkout run of commit 36c2252):

.. include:: ir/scupper_ctu.rst

Unchecked: the flow's timing of the shorter tree was read at the flow's final report and in sign-off's slack, clocks and parasitics checks only, and its drop with the landing-fed check only. Glitch power is left out of every power figure, since the workload's activity comes from a run without cell delays.

Clean-checkout sign-off
~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit 36c2252, with an empty build folder, ran ``make signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` from 01:02 to about 02:40: both levels built, both whole runs recorded in ``runs/signoff.csv``, then the targets, flat timing, the worst-drop lists, the landing-fed drop check and the power of each slice copy. The top's DEF came out the same as the build behind the figures above.

::

    SIGNOFF PASS ctu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN scupper_ctu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    targets: 0 failed
    flat timing: PASS, worst 3.8 ps
    ir-feed: PASS, every landing and band pin within 11.2 mV

The top's run read setup +3.7 ps and hold +6.7 ps, 438 mW, 81,737 routed cells, and 15.6 mV (2.234%) on VDD and 15.4 mV (2.198%) on VSS at ``u_slice1``'s centre under the ``tool:`` row. Under the command's own figure the band's worst cells read 10.16 mV on VDD and 9.77 mV on VSS, both at ``clkbuf_0__019643_`` (146.4, 3.5 and 3.8). The landing-fed check read the landings at 8.38 and 8.46 mV and the band at 10.16 and 9.65 mV. DRC took 3,051 s of the top's run.
