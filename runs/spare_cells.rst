Spare cells
===========

Release 1.1 adds spare cells to both levels, so that a later functional fix can be made in metal only. The floorplan step of each level places clusters of 19 spare cells on the grid that the specification's floorplan section derives, fixes them and ties their inputs, before global placement. The flow then runs as before, except that the slice now also gets the routed timing ECO that the top had. This record compares the layouts with release 1.0 and explains what moved.

Unless a row names another run, the figures come from the clean-checkout ``make signoff`` of release 1.1 (commits b264f4a and a59702e, which hold the same layouts and gave the same figures, release record Release 1.1). The flow's figures are those of its final reports, which equal the main build's: both layouts are reproduced exactly at the fixed thread count. Every power and IR figure rests on the typical-only memory views and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure
     - slice, 1.0
     - slice, 1.1
     - top, 1.0
     - top, 1.1
   * - spare clusters and cells
     - none
     - 53 and 1,007
     - none
     - 81 and 1,539
   * - cells at synthesis, without the spares
     - 45,914
     - 45,914
     - 50,426
     - 50,528
   * - cells as routed, without the spares
     - 58,194
     - 58,390
     - 81,737
     - 76,768
   * - utilization after global routing, with and without the spares
     - 61.6%
     - 62.5% and 61.8%
     - not read
     - 73.9% and 73.8% of the core, with the slices and memories
   * - SLVT share of the cells
     - 16.6%
     - 18.6%
     - 16.2%
     - 23.4%
   * - setup slack at SS, sign-off
     - +30.4 ps
     - +40.6 ps
     - +3.7 ps
     - +3.4 ps
   * - hold slack at FF, sign-off
     - +11.4 ps
     - +11.5 ps
     - +6.7 ps (func), +9.6 ps (shift)
     - +6.8 ps (func), +7.0 ps (shift)
   * - power on the workload's streaming window
     - 88.8 mW
     - 90.8 mW
     - 438.4 mW
     - 445.8 mW
   * - static IR drop, sign-off, worst rail
     - 4.18 mV (VSS)
     - 4.89 mV (VSS)
     - 15.6 mV at the slices' centres (tool fault)
     - 16.0 mV at the slices' centres (tool fault)
   * - IR drop at the band's own cells (``make ir-feed``)
     -
     -
     - 10.16 mV (VDD), 9.65 mV (VSS)
     - 10.60 mV (VDD), 9.94 mV (VSS)
   * - IR drop at the slices' landings (``make ir-feed``)
     -
     -
     - 8.38 mV (VDD), 8.46 mV (VSS)
     - 8.77 mV (VDD), 8.57 mV (VSS)
   * - IR sum at the slices' worst cells
     -
     -
     - 12.00 mV (VDD), 12.63 mV (VSS)
     - 12.76 mV (VDD), 13.46 mV (VSS)
   * - global routing overflow after repair, gcell edges over the adjusted capacity
     - 19
     - 24
     - 15
     - 374
   * - router violations
     - 0
     - 0
     - 0
     - 0

Slice
-----

The first layout with the spares (commit 953d5da) routed clean, but sign-off read setup +17.9 ps, against +30.4 ps in release 1.0. Its worst path ran from the port ``cfg_load_data[13]`` on the south edge to the register ``load_data[13]`` at y = 161.7 um, behind a single ``BUFx2`` at y = 27 um that drove 134 um of wire, 34 fF, with 320 ps of slew at the register. That register sits beside the field table at the north edge, and the port budget leaves 314 ps for the path. The next path, from ``current_config[47]`` to ``release_set`` in the read engine, read +27.2 ps, and only these two endpoints were under +30.4 ps.

The cure is the timing ECO on the routed database that the top already ran, now in one script for both levels (``tools/routed_eco.tcl``). On the slice's worst paths the flow's extracted slack reads 5 to 14 ps below sign-off's (+3.9 against +17.9 ps on the port path, +22.4 against +27.2 ps on ``release_set``), so the slice's setup margin is 30 ps. A first margin of 20 ps repaired the port path but left ``release_set`` at +27.2 ps at sign-off. At 30 ps the ECO changed three cells and 24 thresholds, the flow read +32.2 ps and sign-off +40.6 ps, with hold unchanged at +11.5 ps at FF.

Power came out at 90.8 mW, 2.2% above release 1.0, and the worst drop at 4.89 mV (0.70% of the supply, limit 0.8%). A control build of the same commit with the slice's spare step left out reads 88.6 mW and 3.74 mV, so the difference comes with the spares. The spares themselves draw 4 uW, and their cluster sites take 0.66% of the core. The difference lies in the repair cells: the layout with spares has 8,661 buffers against the control's 7,602, of which 483 more are hold buffers, 405 more setup rebuffers and 85 more slew buffers. Binned in 20 um squares, the additional buffers spread over the whole core and do not gather around the clusters. The control itself needed 783 fewer cells than release 1.0's layout, which had no spares either, so a change of this size also comes from any other small change of the placement. The buffers cost 1.8 mW, and the rest lies in the clock tree and the flops.

A power recovery after the global route's repair (``repair_timing -recover_power`` with the ECO's 30 ps margin) was tried on the same layout and changed no cell, since the global route still missed 30 ps there. It was not kept. No other change of the layout was found that lowers the slice's power without moving the spares out of the logic that the plan places them in, so the 2.2% stands as a known limitation of release 1.1. The drop stays within the slice's 0.8%, and the IR sum of both levels is given below.

Top
---

The top's spare plan and floorplan did not change with the slice's ECO, but its layout did: the slice's new timing views change the top's synthesis and everything after it. On the final slice the top's flow read setup +4.2 ps and hold +5.3 ps at FF (release 1.0: +3.6 and +5.5 ps), with capture-mode hold met by 6.9 ps inside the core domain and by 55.6 ps from APB to core at FF.

The global route left 374 gcell edges over the adjusted capacity after its repairs, against 15 in release 1.0. Every one of them still has free tracks, and the detailed route ends with no violation. They lie along the band's floor, in the bottom 30 um between x = 180 and 330 um, where the pin nets of the column stream run beside the pin registers. A control build of the top without its spares, on the first slice with spares, left 458 such edges, and the same top with its spares on that slice 367, so the spares do not cause them. The SLVT share rose to 23.4% (release 1.0: 16.2%), within the 25% of the Vt mix: the global route's repair started from -20.2 ps at its own extraction and took more threshold swaps to close.

The top's whole run read setup +3.4 ps at SS (release 1.0: +3.7 ps), hold +6.8 ps in func and +7.0 ps in shift at FF (+6.7 and +9.6 ps), and 445.8 mW (438.4 mW). The worst setup path is a port budget: ``out_ready`` to the enable of the output slot 0 clock gate in the skid, whose 150 ps of logic is SLVT with x12 buffers. The gate sits high in the clock tree, so its clock arrives 180 ps before that of the registers that the port budget counts from, and the budget leaves it 3.4 ps. The worst shift-mode hold path runs from ``u_slice3/out_data[133]`` into the output queue. The top's own cells draw 75.1 mW, against about 75.5 mW in release 1.0, and the rise is the four slices' share. A routed ECO with margins of 10 ps instead of 5 ps, tried in a copy of the build, raised the flow's setup reading from +4.2 to +5.3 ps but lowered its hold reading from +5.3 to +4.9 ps, and was not kept.

``make ir-feed`` passed, with the band's worst cell at 10.60 mV on VDD (release 1.0: 10.16 mV), against 11.2 mV. The worst band pin is now a clock leaf buffer at (179.2, 4.0) um on the south edge, at the congested strip above, and each slice draws 129.7 mA a rail through its landings, 2.2% more than in release 1.0. The landings read 8.77 and 8.57 mV, and the sums at the slices' worst cells 12.76 and 13.46 mV, within the 16.8 mV of both levels' shares. Sign-off's own figure at the slices' centres is 16.0 mV on VDD and 15.7 mV on VSS, and that row stays open as a fault of the command.

Later trials against the figures that moved
-------------------------------------------

These trials ran on commit a59702e, whose flow files and layouts equal those of commit b264f4a, each with one named change in a scratch checkout at the fixed thread count of 4. Their builds were not kept. Where a trial names a sign-off figure, it comes from ``signoff run signoff/ctu_slice.toml --only power,ir`` (and ``slack`` where given) with the trial's own output folder. Power and IR figures are estimates.

**Where the slice's power goes.** Sign-off's power report of the release's slice splits its 90.8 mW as follows. The banks' 20.8 mW is the specification's figure.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - cells
     - count
     - switching
     - total
   * - logic from synthesis
     - 35,524
     - 15.6 mW
     - 25.1 mW
   * - repair rebuffers
     - 7,485
     - 17.3 mW
     - 21.3 mW
   * - registers and clock gates
     - 10,026
     - 2.5 mW
     - 15.0 mW
   * - clock tree
     - 650
     - 3.1 mW
     - 5.3 mW
   * - hold buffers
     - 4,031
     - 0.4 mW
     - 1.3 mW
   * - port buffers, the banks' pins, spares
     - 1,689
     - 0.6 mW
     - 1.9 mW

Most of the power is switching on the nets, and the rebuffers drive the long ones. The layout with spares also has 3.8% more wire than the control without them (687,238 um against 662,013 um after detailed routing).

**The offset grid.** The extra wire comes from the slice's offset grid. Its 18 clusters stand among the lane crossbars east of the banks, the slice's densest logic.

.. list-table::
   :header-rows: 1
   :widths: 34 12 16 16 11 11

   * - slice layout
     - clusters
     - wire at placement
     - wire, routed
     - power
     - worst drop
   * - release 1.0, no spares
     - none
     - not read
     - 654,527 um
     - 88.8 mW
     - 4.18 mV
   * - control without spares (commit 953d5da)
     - none
     - 538,279 um
     - 662,013 um
     - 88.6 mW
     - 3.74 mV
   * - release 1.1: P = 24 um and the offset grid
     - 53
     - 555,782 um
     - 687,238 um
     - 90.8 mW
     - 4.89 mV
   * - P = 24 um, no offset grid
     - 35
     - 538,118 um
     - 662,337 um
     - 89.6 mW
     - 3.75 mV
   * - P = 22 um, no offset grid
     - 40
     - 544,309 um
     - 664,704 um
     - 91.3 mW
     - 3.74 mV
   * - P = 20 um, no offset grid
     - 45
     - 545,963 um
     - 672,488 um
     - not run
     - not run
   * - release plan, placement density 0.61
     - 53
     - 541,389 um
     - 673,495 um
     - not run
     - not run
   * - release plan, placement density 0.62
     - 53
     - 551,353 um
     - 681,808 um
     - not run
     - not run

Without the offset grid the routed wire returns to the control's length, and the worst drop falls to 3.75 mV, below release 1.0's 4.18 mV. The power does not follow the wire. The grid of 22 um, the widest without an offset grid that puts 1.0% of the cell area in spares (40 clusters, farthest register 16.3 um from a flop), read 91.3 mW on 0.4% more wire than the control, with setup +31.2 ps and hold +12.4 ps at sign-off. The grid of 24 um read 89.6 mW on the control's wire length, but it holds only 0.87% of the cell area, below the plan's 1 to 2%. The same five layouts spread over 88.6 to 91.3 mW without an order in their wire or cluster count, so a change of this size comes with any change of the placement, and no spare plan was found that brings the slice's power under release 1.0's. The release keeps its plan. The plan without the offset grid would lower the slice's drop and its wire, and it is the candidate for the next base-layer build.

**Delay cells for hold.** The slice's hold repair after the tree uses ``BUFx2`` and ``BUFx4``, because the platform bars the kit's ``HB*xp67`` delay cells, which the top frees for the same repair. Freed in the slice too, they replaced 3,604 hold buffers with 3,065 delay cells. The routed slice had 57,735 cells against 58,390 and 681,597 um of wire, but its SLVT share rose from 18.6% to 21.7%, and the hold buffers draw only 1.3 mW in all. It was not kept.

**The top's hold margin.** The top's routed ECO was run with a hold margin of 10 ps instead of 5 ps, on the release's slice. Its hold round inserted 1,398 hold buffers, mostly on the slices' data into the output queues. After routing that round read setup -133 ps and was undone, and a second round kept a hold target of 3.7 ps. The flow then read setup +5.2 ps and hold +4.9 ps at FF (``u_slice3`` into ``g_queue[3]``), against +4.2 and +5.3 ps with the release's margin. It was not kept. Lifting those paths takes the repair before routing, where the wires are still free.

**The top's port window.** After ``out_ready`` (above), the top's tightest setup paths and its tightest func-mode hold paths are stream inputs: ``in_data[19]`` meets setup by 4.4 ps at SS and ``in_data[917]`` hold by 6.8 ps at FF. The stream registers hang behind the clock gate ``u_stream_in.u_pin_gate``. At SS they are clocked 84 ps before the register that the port budget counts from, and at FF 71 ps after it, since the budget's reference and the gated branch scale differently with the corner and the derates. Each stream input therefore carries some 220 ps of hold cells at SS, and any delay that setup gives back, hold loses. Release 1.0 read +3.7 ps of setup and +6.7 ps of hold in func, 10.4 ps together, and release 1.1 reads +3.4 and +6.8 ps, 10.2 ps. Widening that window would mean a clock tree that keeps the gated stream branch at the mean arrival at every corner, which no trial here attempted.

Picture
-------

The pictures show each level's placed cells in grey, macros and slices in green, and the spare clusters in red. The build draws them from the final DEF with ``flow/common/spare_map.py``.

.. image:: ../doc/images/ctu_slice_spares.png
   :width: 300

.. image:: ../doc/images/scupper_ctu_spares.png
   :width: 600

Floorplan check
---------------

The floorplan check holds both levels to the plan in CI. As a check that it can fail, its spare groups ran on two copies of the placed top's DEF with faults written in. The first copy has ``spare_c07_nand2_a`` unfixed, ``spare_c12_flop_b`` removed, and the input A of ``spare_c20_nor2_a`` moved from the cluster's low tie net to its high one. The second has the output of ``spare_c30_inv_a`` joined to a logic net, and was checked against a reach of 15 um. Both runs exited 1:

.. code-block:: text

   FAIL  spare clusters         81 clusters; mix differs in 1 (spare_c12), 0 spares outside a cluster
   FAIL  spares fixed           1 not fixed, such as spare_c07_nand2_a
   FAIL  spare inputs tied      1 pins not so, such as spare_c20_nor2_a/A
   check_floorplan: scupper_ctu: 3 of the checks failed

   FAIL  spare outputs open     1 connected, such as spare_c30_inv_a/Y
   FAIL  spare reach            19308 registers, the farthest 23.7 um from a cluster with a flop (at most 15): u_null_path.column_data\[49\]$_DFFE_PP_
   check_floorplan: scupper_ctu: 2 of the checks failed

The unchanged DEF passes every group, with the farthest register 23.7 um from a cluster that holds a flop.

Sign-off settings
-----------------

No check of sign-off names a spare at either level. The structure check takes their tied inputs and open outputs, and the equivalence and RTL checks pass with them in the netlist, so neither level's configuration lists them.

Not run
-------

- The earlier trials of the spare plan (a grid without the offset points, an offset grid without flops, and no clusters over the banks) were built on a machine that was later replaced. Each of them left more endpoints failing at the global route than the plan that was kept. Their builds were lost, so their figures are not quoted.
- No trial's slice went through the top. The top's IR, power and timing with a slice without the offset grid are not known.
- The trials at P = 20 um and at the placement densities 0.61 and 0.62 stopped at the routed wire, and the trial at P = 24 um without the offset grid ran only power and IR at sign-off.
