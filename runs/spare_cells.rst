Spare cells
===========

Release 1.1 adds spare cells to both levels, so that a later functional fix can be made in metal only. The floorplan step of each level places clusters of 19 spare cells on the grid that the specification's floorplan section derives, fixes them and ties their inputs, before global placement. The flow then runs as before, except that the slice now also gets the routed timing ECO that the top had. This record compares the layouts with release 1.0 and explains what moved.

Release 1.1 was first cut at commit a59702e, which holds the layouts of b264f4a, with a slice grid of 24 um and a second grid offset over the lane crossbars. After that cut, commit 6cce691 drops the slice's offset grid and takes a 22 um pitch, commit 7cdbe1a raises the hold margin of the top's routed ECO from 5 to 10 ps, commit b687f81 adds a threshold-voltage recovery to the routed ECO of both levels, and commits 76232b0 to 3a6b91e read the port budgets on extracted wires in the top's ECO and one corner at a time in the final reports. Release 1.1 was cut again at commit 3a6b91e (release record Release 1.1). The top's spare plan is the same throughout. Unless a row names another run, the figures of the two cuts come from their clean-checkout ``make signoff``, and those of 7cdbe1a from the runs that the section Layouts after the release names. The flow's figures are those of its final reports: the layouts are reproduced exactly at the fixed thread count. Every power and IR figure rests on the typical-only memory views and is an estimate.

.. list-table:: Slice
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - 1.0
     - first cut of 1.1 (a59702e)
     - 7cdbe1a
     - 1.1 (3a6b91e)
   * - spare clusters and cells
     - none
     - 53 and 1,007
     - 40 and 760
     - 40 and 760
   * - cells at synthesis, without the spares
     - 45,914
     - 45,914
     - 45,914
     - 45,914
   * - cells as routed, without the spares
     - 58,194
     - 58,390
     - 58,708
     - 58,708
   * - utilization after global routing, with and without the spares
     - 61.6%
     - 62.5% and 61.8%
     - 62.6% and 62.1%
     - 62.6% and 62.1%
   * - SLVT share of the cells
     - 16.6%
     - 18.6%
     - 21.6%
     - 4.2%
   * - setup slack at SS, sign-off
     - +30.4 ps
     - +40.6 ps
     - +31.2 ps
     - +31.2 ps
   * - hold slack at FF, sign-off
     - +11.4 ps
     - +11.5 ps
     - +12.4 ps
     - +12.4 ps
   * - power on the workload's streaming window
     - 88.8 mW
     - 90.8 mW
     - 91.3 mW
     - 89.05 mW
   * - static IR drop, sign-off, worst rail
     - 4.18 mV (VSS)
     - 4.89 mV (VSS)
     - 3.74 mV (VDD); 3.44 mV on VSS
     - 3.74 mV (VDD); 3.31 mV on VSS
   * - routed wire
     - 654,527 um
     - 687,252 um
     - 664,709 um
     - 664,709 um
   * - global routing overflow after repair, gcell edges over the adjusted capacity
     - 19
     - 24
     - 27
     - 27
   * - router violations
     - 0
     - 0
     - 0
     - 0

.. list-table:: Top
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - 1.0
     - first cut of 1.1 (a59702e)
     - 7cdbe1a
     - 1.1 (3a6b91e)
   * - spare clusters and cells
     - none
     - 81 and 1,539
     - 81 and 1,539
     - 81 and 1,539
   * - cells at synthesis, without the spares
     - 50,426
     - 50,528
     - 50,371
     - 50,558
   * - cells as routed, without the spares
     - 81,737
     - 76,768
     - 79,563
     - 80,741
   * - utilization after global routing, with and without the spares, of the core with the slices and memories
     - not read
     - 73.9% and 73.8%
     - 74.2% and 74.1%
     - 74.2% and 74.1%
   * - SLVT share of the cells
     - 16.2%
     - 23.4%
     - 22.3%
     - 3.3%
   * - setup slack at SS, sign-off
     - +3.7 ps
     - +3.4 ps
     - +7.7 ps
     - +0.5 ps
   * - hold slack at FF, sign-off
     - +6.7 ps (func), +9.6 ps (shift)
     - +6.8 ps (func), +7.0 ps (shift)
     - +9.5 ps (func), +9.5 ps (shift)
     - +9.7 ps (func), +9.7 ps (shift)
   * - power on the workload's streaming window, with the four slices
     - 438.4 mW
     - 445.8 mW
     - 449.1 mW
     - 438.2 mW
   * - static IR drop at the slices' centres, sign-off (a fault of the command)
     - 15.6 mV
     - 16.0 mV
     - 16.1 mV (VDD), 15.8 mV (VSS)
     - 15.7 mV (VDD), 15.4 mV (VSS)
   * - IR drop at the band's own cells (``make ir-feed``)
     - 10.16 mV (VDD), 9.65 mV (VSS)
     - 10.60 mV (VDD), 9.94 mV (VSS)
     - 11.15 mV (VDD), 10.31 mV (VSS)
     - 10.65 mV (VDD), 9.75 mV (VSS)
   * - IR drop at the slices' landings (``make ir-feed``)
     - 8.38 mV (VDD), 8.46 mV (VSS)
     - 8.77 mV (VDD), 8.57 mV (VSS)
     - 8.92 mV (VDD), 8.77 mV (VSS)
     - 8.52 mV (VDD), 8.43 mV (VSS)
   * - IR sum at the slices' worst cells
     - 12.00 mV (VDD), 12.63 mV (VSS)
     - 12.76 mV (VDD), 13.46 mV (VSS)
     - 12.67 mV (VDD), 12.21 mV (VSS)
     - 12.26 mV (VDD), 11.74 mV (VSS)
   * - flat timing: worst slack, and hold on the paths that cross a slice boundary
     - +3.8 ps, 32.4 ps
     - +4.6 ps, 5.1 ps
     - +8.7 ps, 12.0 ps
     - +0.6 ps, 14.6 ps
   * - global routing overflow after repair, gcell edges over the adjusted capacity
     - 15
     - 374
     - 13
     - 92
   * - router violations
     - 0
     - 0
     - 0
     - 0

Release 1.1: slice
------------------

The first layout with the spares (commit 953d5da) routed clean, but sign-off read setup +17.9 ps, against +30.4 ps in release 1.0. Its worst path ran from the port ``cfg_load_data[13]`` on the south edge to the register ``load_data[13]`` at y = 161.7 um, behind a single ``BUFx2`` at y = 27 um that drove 134 um of wire, 34 fF, with 320 ps of slew at the register. That register sits beside the field table at the north edge, and the port budget leaves 314 ps for the path. The next path, from ``current_config[47]`` to ``release_set`` in the read engine, read +27.2 ps, and only these two endpoints were under +30.4 ps.

The cure is the timing ECO on the routed database that the top already ran, now in one script for both levels (``tools/routed_eco.tcl``). On the slice's worst paths the flow's extracted slack reads 5 to 14 ps below sign-off's (+3.9 against +17.9 ps on the port path, +22.4 against +27.2 ps on ``release_set``), so the slice's setup margin is 30 ps. A first margin of 20 ps repaired the port path but left ``release_set`` at +27.2 ps at sign-off. At 30 ps the ECO changed three cells and 24 thresholds, the flow read +32.2 ps and sign-off +40.6 ps, with hold unchanged at +11.5 ps at FF.

Power came out at 90.8 mW, 2.2% above release 1.0, and the worst drop at 4.89 mV (0.70% of the supply, limit 0.8%). A control build of the same commit with the slice's spare step left out reads 88.6 mW and 3.74 mV, so the difference comes with the spares. The spares themselves draw 4 uW, and their cluster sites take 0.66% of the core. The difference lies in the repair cells: the layout with spares has 8,661 buffers against the control's 7,602, of which 483 more are hold buffers, 405 more setup rebuffers and 85 more slew buffers. Binned in 20 um squares, the additional buffers spread over the whole core and do not gather around the clusters. The control itself needed 783 fewer cells than release 1.0's layout, which had no spares either, so a change of this size also comes from any other small change of the placement. The buffers cost 1.8 mW, and the rest lies in the clock tree and the flops.

A power recovery after the global route's repair (``repair_timing -recover_power`` with the ECO's 30 ps margin) was tried on the same layout and changed no cell, since the global route still missed 30 ps there. It was not kept. No other change of the layout was found that lowers the slice's power without moving the spares out of the logic that the plan places them in, so the 2.2% stands as a known limitation of release 1.1. The drop stayed within the slice's 0.8%.

Release 1.1: top
----------------

The top's spare plan and floorplan did not change with the slice's ECO, but its layout did: the slice's new timing views change the top's synthesis and everything after it. On the final slice the top's flow read setup +4.2 ps and hold +5.3 ps at FF (release 1.0: +3.6 and +5.5 ps), with capture-mode hold met by 6.9 ps inside the core domain and by 55.6 ps from APB to core at FF.

The global route left 374 gcell edges over the adjusted capacity after its repairs, against 15 in release 1.0. Every one of them still has free tracks, and the detailed route ends with no violation. They lie along the band's floor, in the bottom 30 um between x = 180 and 330 um, where the pin nets of the column stream run beside the pin registers. A control build of the top without its spares, on the first slice with spares, left 458 such edges, and the same top with its spares on that slice 367, so the spares do not cause them. The SLVT share rose to 23.4% (release 1.0: 16.2%), within the 25% of the Vt mix: the global route's repair started from -20.2 ps at its own extraction and took more threshold swaps to close.

The top's whole run read setup +3.4 ps at SS (release 1.0: +3.7 ps), hold +6.8 ps in func and +7.0 ps in shift at FF (+6.7 and +9.6 ps), and 445.8 mW (438.4 mW). The worst setup path is a port budget: ``out_ready`` to the enable of the output slot 0 clock gate in the skid, whose 150 ps of logic is SLVT with x12 buffers. The gate sits high in the clock tree, so its clock arrives 180 ps before that of the registers that the port budget counts from, and the budget leaves it 3.4 ps. The worst shift-mode hold path runs from ``u_slice3/out_data[133]`` into the output queue. The top's own cells draw 75.1 mW, against about 75.5 mW in release 1.0, and the rise is the four slices' share. A routed ECO with margins of 10 ps instead of 5 ps, tried in a copy of the build, raised the flow's setup reading from +4.2 to +5.3 ps but lowered its hold reading from +5.3 to +4.9 ps, and was not kept.

``make ir-feed`` passed, with the band's worst cell at 10.60 mV on VDD (release 1.0: 10.16 mV), against 11.2 mV. The worst band pin is now a clock leaf buffer at (179.2, 4.0) um on the south edge, at the congested strip above, and each slice draws 129.7 mA a rail through its landings, 2.2% more than in release 1.0. The landings read 8.77 and 8.57 mV, and the sums at the slices' worst cells 12.76 and 13.46 mV, within the 16.8 mV of both levels' shares. Sign-off's own figure at the slices' centres is 16.0 mV on VDD and 15.7 mV on VSS, and that row stays open as a fault of the command.

Trials on release 1.1
---------------------

These trials ran on commit a59702e, release 1.1, each with one named change in a scratch checkout at the fixed thread count of 4. Their builds were not kept. Where a trial names a sign-off figure, it comes from ``signoff run signoff/ctu_slice.toml --only power,ir`` (and ``slack`` where given) with the trial's own output folder. Power and IR figures are estimates.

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

Without the offset grid the routed wire returns to the control's length, and the worst drop falls to 3.75 mV, below release 1.0's 4.18 mV. The power does not follow the wire. The grid of 22 um, the widest without an offset grid that puts 1.0% of the cell area in spares (40 clusters, farthest register 16.3 um from a flop), read 91.3 mW on 0.4% more wire than the control, with setup +31.2 ps and hold +12.4 ps at sign-off. The grid of 24 um read 89.6 mW on the control's wire length, but it holds only 0.87% of the cell area, below the plan's 1 to 2%. The same five layouts spread over 88.6 to 91.3 mW without an order in their wire or cluster count, so a change of this size comes with any change of the placement, and no spare plan was found that brings the slice's power under release 1.0's. The release kept its plan, and the plan without the offset grid became the candidate for the next base-layer build, which commit 6cce691 takes (below).

**Delay cells for hold.** The slice's hold repair after the tree uses ``BUFx2`` and ``BUFx4``, because the platform bars the kit's ``HB*xp67`` delay cells, which the top frees for the same repair. Freed in the slice too, they replaced 3,604 hold buffers with 3,065 delay cells. The routed slice had 57,735 cells against 58,390 and 681,597 um of wire, but its SLVT share rose from 18.6% to 21.7%, and the hold buffers draw only 1.3 mW in all. It was not kept.

**The top's hold margin.** The top's routed ECO was run with a hold margin of 10 ps instead of 5 ps, on the release's slice. Its hold round inserted 1,398 hold buffers, mostly on the slices' data into the output queues. After routing that round read setup -133 ps and was undone, and a second round kept a hold target of 3.7 ps. The flow then read setup +5.2 ps and hold +4.9 ps at FF (``u_slice3`` into ``g_queue[3]``), against +4.2 and +5.3 ps with the release's margin. It was not kept. Lifting those paths takes the repair before routing, where the wires are still free.

**The top's port window.** After ``out_ready`` (above), the top's tightest setup paths and its tightest func-mode hold paths are stream inputs: ``in_data[19]`` meets setup by 4.4 ps at SS and ``in_data[917]`` hold by 6.8 ps at FF. The stream registers hang behind the clock gate ``u_stream_in.u_pin_gate``. At SS they are clocked 84 ps before the register that the port budget counts from, and at FF 71 ps after it, since the budget's reference and the gated branch scale differently with the corner and the derates. Each stream input therefore carries some 220 ps of hold cells at SS, and any delay that setup gives back, hold loses. Release 1.0 read +3.7 ps of setup and +6.7 ps of hold in func, 10.4 ps together, and release 1.1 reads +3.4 and +6.8 ps, 10.2 ps. Widening that window would mean a clock tree that keeps the gated stream branch at the mean arrival at every corner, which no trial here attempted.

Layouts after the release
-------------------------

Commit 6cce691 changes only the slice's spare plan: the offset grid over the lane crossbars is gone, and the grid's pitch is 22 um instead of 24 um. That puts 40 clusters, 760 cells and 93.9 um², 1.0% of the slice's cell area, on the slice, and keeps every register within 16.3 um of a cluster with a flop (floorplan check). The top's plan is unchanged, but the slice's new timing views change the top's synthesis and every stage after it. Commit 7cdbe1a changes only the hold margin of the top's routed ECO, so its slice is that of 6cce691, DEF for DEF.

Runs:

- A clean clone of 6cce691 ran ``make top-final`` and then ``make signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record``. The slice's whole run ended ``SIGNOFF PASS ctu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` after 2,185 s. The top's whole run was killed by the machine's out-of-memory handler after 1,484 s, while other runs shared the machine, so that ``make signoff`` ended with exit 2 and ran none of the project's checks. In the same checkout ``signoff run signoff/ctu_slice.toml --release -j 4`` ended ``SIGNOFF PASS ctu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` after 57 minutes. The top's release run was stopped by hand, for the reason below.
- In the same checkout, the top's slack check alone (``--only slack``, its own output folder) read setup +7.7 ps and hold +8.8 ps.
- The CI dry run of 6cce691, from a clean clone with ``.ci/run`` and an empty HOME, ended with 12 passed and 1 failed after 1,845 s. Its slack check failed: the flow's final report of the top read hold -2.1 ps at FF on the APB inputs (``apb_pwdata`` into ``u_apb.request_data``), where the routed ECO's own extraction had read +5.3 ps and sign-off reads more than +8.8 ps. Commit 7cdbe1a therefore raises the ECO's hold margin to 10 ps, the margin of the repair after the tree.
- The CI dry run of 7cdbe1a, in the same way, ended with 13 passed and 0 failed after 1,935 s; its slack check reads the top's final report at setup +5.7 ps and hold +2.6 ps.
- The top of 7cdbe1a was built in the checkout of the hold trials below: a clone of 6cce691 whose top route settings were then set to those of 7cdbe1a, so that its files equal that commit's and the top was built again from its global route on. The slice, which does not read those settings, has the same DEF as in the clean clone of 6cce691. The top then ran its whole sign-off (``signoff run signoff/scupper_ctu.toml -j 6``): ``SIGNOFF FAIL scupper_ctu (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults`` after 5,496 s. Both failures come from the way the run was made, not from the layout. ``levels`` fails because no slice run of that checkout had judged its slice GDS: the slice's whole run came from the clean clone of 6cce691, whose GDS holds the same layout in other bytes. ``record`` fails because ``runs/signoff.csv`` holds release 1.1's figures (cell area 12,986 against 13,394 um², and power). For the same reason the run counted each slice at 0 mW, so its power (84.0 mW) and its IR items, which passed, do not stand. Every other check passed, DRC on 266 of 1,326 windows among them. With that clone's slice GDS copied into the checkout, the power and IR checks ran again (``--only power,ir``, their own output folder) and read 449.06 mW and ``OPEN ir 0 of 2 items passed``: 16.1 mV on VDD and 15.8 mV on VSS at ``u_slice1``'s centre, under the ``tool:`` row. ``make ir-feed`` read that second run.

The slice reproduces the trial of the 22 um grid above stage for stage. Its routed wire is 664,709 um, 0.4% above the control without spares and 3.3% below release 1.1's, and its worst drop is 3.74 mV on VDD and 3.44 mV on VSS, 0.44 mV below release 1.0's 4.18 mV. Sign-off reads setup +31.2 ps (``current_config[47]`` to ``lane_access[79]`` in the read engine) and hold +12.4 ps at FF. The routed ECO took the flow from +20.4 to +31.6 ps. The power is 91.3 mW, 2.8% above release 1.0, and the SLVT share 21.6%, within the 25% of the Vt mix: the global route's repair took more threshold swaps than in release 1.0. The next section splits the power.

On this slice the top's global route left 13 gcell edges over the adjusted capacity after its repairs, against 15 in release 1.0 and 374 in release 1.1, so the congested strip along the band's floor is gone. The routed ECO took the flow from -22.8 to +5.4 ps of setup and, with its 10 ps margin, from +2.0 to +10.0 ps of hold at FF, with 24 hold buffers; the final report reads setup +5.7 ps and hold +2.6 ps at FF, again on the APB inputs. Sign-off reads setup +7.7 ps at SS, from the stream input ``in_data[696]`` into its register, 4.0 ps above release 1.0's. The five worst setup paths at SS are all stream inputs, between +7.7 and +8.2 ps, and the output clock gate's port path that bounded release 1.1 is no longer among them. Hold reads +9.5 ps at FF in both modes, on the scan hop from bit 191 to bit 192 of entry 4 of ``g_queue[2]``, whose launch and capture flops hang on different clock leaves. That is 2.8 ps above release 1.0's func-mode figure and 0.1 ps below its shift-mode figure of 9.6 ps. The top draws 449.1 mW, 10.7 mW above release 1.0: each slice counts with the 91.3 mW of its own run, 2.5 mW above release 1.0's, and the top's own cells draw 76.2 mW, against 75.1 mW in release 1.1 and about 75.5 mW in release 1.0.

The project's own checks ran in the same checkout as the top's whole run. ``make targets``: 0 failed, with SLVT at 21.6% of the slice's cells and 22.3% of the top's (limit 25%). ``make flat-timing``: PASS, worst +8.7 ps (func setup at SS), hold +9.1 ps at FF in both modes, and the paths that cross a slice boundary meet setup by 66.6 ps and hold by 12.0 ps (release 1.0: 32.4 ps, release 1.1: 5.1 ps). ``make four-state``: PASS. ``make scan-shift``: PASS, chains of 2,412 to 2,453 flops at the ports, 1.7% apart. ``make slice-copy-power``: PASS, ``u_slice1`` 0.01% below the hottest copy (``u_slice2``, 72.4 mW). The capture timing of the final report meets hold by 10.1 ps in the core domain, 101.4 ps from APB to core and 20.7 ps from core to APB at FF. ``make ir-feed``, on the second run of the power and IR checks (below): PASS, but the band's worst cell, the clock leaf buffer ``clkbuf_leaf_11__019643_`` at (170.2, 4.6) um on the south edge, reads 11.15 mV on VDD, 0.05 mV inside the 11.2 mV limit and 0.99 mV above release 1.0, and 10.31 mV on VSS. The slices' landings read 8.92 and 8.77 mV, and the sums at the slices' worst cells 12.67 mV on VDD, above release 1.0's 12.00 mV, and 12.21 mV on VSS, below its 12.63 mV, both within 16.8 mV. Sign-off's figure at the slices' centres is 16.1 and 15.8 mV, the open ``tool:`` row. The band's drop follows the power: the slices draw 2.8% more than in release 1.0 through the same landings, and the band's own cells 1% more.

Where the slice's power goes
----------------------------

Release 1.0's slice was built again from its own commit dbfa2b4 in a scratch checkout, and sign-off's power and slack checks (``--only power,slack``) read 88.803 mW, +30.4 ps and +11.4 ps, release 1.0's figures. Sign-off's power table of each instance, grouped by the names that the repair steps give the cells they add, splits the three layouts as follows. The banks' 20.8 mW of the specification come on top of each total.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - cells (count, power)
     - 1.0
     - 1.1 (a59702e)
     - 7cdbe1a
   * - logic from synthesis
     - 34,775, 23.88 mW
     - 34,632, 24.02 mW
     - 34,709, 23.83 mW
   * - setup rebuffers
     - 6,946, 19.72 mW
     - 7,485, 21.33 mW
     - 6,649, 21.20 mW
   * - registers and clock gates
     - 10,049, 14.70 mW
     - 10,049, 15.00 mW
     - 10,049, 14.81 mW
   * - clock tree
     - 586, 5.18 mW
     - 650, 5.31 mW
     - 697, 5.35 mW
   * - hold buffers
     - 4,402, 1.47 mW
     - 4,031, 1.34 mW
     - 4,942, 1.90 mW
   * - logic rebuilt by repair
     - 830, 1.23 mW
     - 869, 1.08 mW
     - 1,049, 1.50 mW
   * - port buffers, slew buffers, the banks' pins, spares
     - 1.82 mW
     - 1.87 mW
     - 1.87 mW
   * - all cells
     - 68.00 mW
     - 69.96 mW
     - 70.47 mW

The logic from synthesis and the registers draw the same in all three. The 2.5 mW of the slice of 6cce691 over release 1.0 lie in the cells that the repair adds: the setup rebuffers draw 1.5 mW more although they are 297 fewer (3.19 against 2.84 uW each, so larger cells on longer nets), the hold buffers 0.4 mW more, the rebuilt logic 0.3 mW and the clock tree 0.2 mW. The spares draw nothing that the table shows. The slice's routed ECO is not the cause: the flow's power at the slow corner, with a uniform activity, reads 70.3 mW before the ECO and 70.4 mW after it. The fixed clusters change where the placer puts the cells around them, and the repair then buffers a different placement. Across the six slice layouts of this record whose power sign-off read the power spreads over 88.6 to 91.3 mW, without an order in wire, spare count or cluster plan.

Trials after the release
------------------------

These trials ran in scratch checkouts of commit 6cce691 at the fixed thread count of 4, each with one named change. Their builds were not kept.

- **Power recovery after the routed ECO.** On the routed slice of the 22 um grid (flow setup +31.6 ps), the repair's power recovery, which downsizes cells and raises thresholds where slack allows, resized 14,521 cells with a margin of 20 ps and cut the flow's power at the slow corner by 7.5% at a uniform activity, but it left +20.0 ps, below the ECO's 30 ps margin that keeps sign-off's slack above release 1.0's. With margins of 24 and 30 ps it overshot to +23.8 and +24.2 ps and took itself back whole. Repaired first to +41.6 and +46.4 ps and then recovered to 30 and 32 ps, it overshot the same way (+24.2 and +29.5 ps), also with the 1,008 cells of the 128 paths under 55 ps held fixed. Run inside the routed repair, its round was undone, because 26,874 nets would have lost their wires. None of it was kept.
- **Power recovery after the tree**, at the repair's own 10 ps margin: no cell changed.
- **Slack for power in the repair after the tree.** With the repair's setting that gives slack beyond its target back for area and power, the repair after the tree resized 22,821 cells instead of 34,744, and sign-off (``--only power,ir,slack``) read 90.6 mW, against 91.3 mW without it on the same floorplan, within the spread above. It was not kept.
- **Hold margin of the top's routed ECO.** On the top of 6cce691, a hold margin of 7 ps instead of 5 ps changed two cells and left sign-off's hold at +8.8 ps, since the flow reads the limiting scan hop above 7 ps, and the final report at -0.2 ps. A margin of 10 ps is commit 7cdbe1a (above); its +9.5 ps is still 0.1 ps under release 1.0's shift-mode figure.

Threshold-voltage recovery
--------------------------

The power split above puts the slice's excess over release 1.0 in the repair's own cells, and their threshold mix shows why: the slice of 7cdbe1a has 12,817 SLVT cells against 9,681 in release 1.0's, with 505 ``BUFx6f`` rebuffers in SLVT against 253. The repair gives a cell the low threshold while its path still misses, and keeps it there once later steps have given the path slack to spare. The kit's SLVT cells take 5 to 18% more internal energy a transition than their LVT twins of the same drive (``BUFx3`` in the typical tables: 0.34 against 0.29 fJ at the smallest slew and load), and more leakage.

Commit b687f81 therefore adds a threshold-voltage recovery (``flow/common/vt_recover.tcl``) to the routed ECO's session at both levels. It takes each SLVT cell off the clock nets and outside the spares, in order of the setup slack through it, and changes it to the LVT cell of the same function and drive while that slack stays 1 ps above a floor; then it undoes every change on and beside a path that ends under the floor. The kit's LVT and SLVT cells have the same outline and pin shapes and differ only in their implant layers, so no wire changes and the routed database stays routed. The slice's floor is 32 ps, 2 ps above its ECO margin; the top's is 8 ps, 3 ps above its ECO margin.

On the slice, which is the slice of 6cce691 up to its ECO, the recovery changed 10,297 of the 12,817 SLVT cells and undid 26 changes beside paths under the floor. The flow's setup went from +31.6 to +31.4 ps, and hold stayed at +12.9 ps at FF. Sign-off's power, IR, slack and electrical checks on that slice (``--only power,ir,slack,electrical``) read 89.05 mW (from 91.27 mW), 3.74 mV on VDD and 3.31 mV on VSS, setup +31.2 ps and hold +12.4 ps at FF, all as before except the power. Sign-off's power table splits the 2.22 mW that the recovery saves as 1.16 mW in the logic from synthesis, 0.98 mW in the setup rebuffers and 0.06 mW in the rebuilt logic; the registers, the clock tree, the hold buffers and the ports draw as before. The slice then draws 0.25 mW (0.3%) more than release 1.0's, with 4.2% of its cells in SLVT (``make targets``, spares counted) against 16.6%.

The slice's new timing views changed the top's synthesis and every stage after it, as every change of the slice does. On that top the recovery changed 12,296 SLVT cells, and sign-off's slack check failed: setup -6.2 ps at SS on ``in_tag[23]`` into ``u_stream_in.tag_q[23]``, 25 endpoints under 0. The routed ECO had read the same path at +3.3 ps. The CI dry run of b687f81, from a clean clone with ``.ci/run`` and an empty HOME, failed the slack check on the same top, whose final report read -15.4 ps on the same inputs: 12 passed, 1 failed, 2,501 s.

The port budgets count from the register nearest the mean clock arrival at the registers, and that register is chosen when the constraints are read. Two readings of it differed from sign-off's:

- The routed ECO read the constraints before it extracted any wire. Commit 327e901 lets a level read them again once the wires are extracted (``ECO_BUDGETS_EXTRACTED``), and the top's route settings ask for it (commit 76232b0). On the same top the ECO then read the inputs at -15.8 ps before its repair, took one hold buffer out of each failing input path, and ended at +0.9 ps of setup and +9.8 ps of hold at FF.
- The final reports read the SDC written at global route, whose reference register no longer lay at the mean arrival once the ECO had changed the tree. With both corners loaded, the constraints pick the register nearest the mean at both corners, while sign-off loads one corner at a time. Commits f2ef9c0 and 3a6b91e make each level's final report take its slack summaries from two sessions of one corner each, which read the level's constraints on the extracted wires. On the top they read setup +0.8 ps at SS and hold +9.5 ps at FF, as the ECO did; the report of both corners had read -6.1 ps. On the slice they read setup +31.3 ps and hold +3.0 ps at FF, where the report of both corners read +12.9 ps: the FF session counts the budgets from the FF mean, and the slice's constraints give the flow no port driver, which sign-off's port check adds. The hold path is the input ``in_data[22]`` into its port register.

The ECO ended 4 ps short of its 5 ps margin. Its worst path runs from the schema store ``u_control.u_schema.u_macro`` into ``u_control.chunk_count[1][9]``: the store's clock arrives 114 ps after that register's at SS, since the flow hangs each memory on a copy of its nearest leaf driver, and that leaf lies on a later branch of the tree than the chunk counters. The path's logic is already SLVT with five ``BUFx12f`` rebuffers. Three ECO variants on a copy of the build changed nothing that counts: a margin of 10 ps ended at +0.6 ps, the repair's setting that routes a round for any gain and adds rounds at +1.0 ps, and its setting that spends area on the worst paths at +0.9 ps. None was kept. Hanging the memories one stage higher in the tree would clock the store earlier by about one buffer's delay, some 30 to 50 ps at SS, but it changes the top's tree, and with it the hold of the memories' inputs and every stage after the tree; it was not tried.

Release 1.1 was cut again at commit 3a6b91e, whose layouts are those of 327e901: the later commits change only the final reports. Its ``make signoff`` (release record Release 1.1) reads the slice as above, and the top at setup +0.5 ps at SS, on the schema store's path into ``chunk_count[1][9]``, and hold +9.7 ps at FF in both modes, on the scan hop from bit 221 to bit 222 of entry 1 of ``g_queue[1]``. The top draws 438.2 mW with the four slices (release 1.0: 438.4 mW), of which its own cells draw 75.0 mW; 3.3% of the top's cells and 4.2% of the slice's are SLVT (``make targets``, spares counted). ``make ir-feed`` reads the slices' landings at 8.52 mV on VDD and 8.43 mV on VSS, the sums at the slices' worst cells at 12.26 and 11.74 mV, and the band's own cells at 10.65 mV on VDD and 9.75 mV on VSS, 0.55 mV inside the limit. ``make flat-timing`` passes with +0.6 ps, and the paths that cross a slice boundary meet setup by 7.9 ps and hold by 14.6 ps.

Against release 1.0 these figures remain worse, each with its cause:

- the top's setup slack, +0.5 against +3.7 ps, and with it the flat worst slack, +0.6 against +3.8 ps: the schema store's clock arrives 114 ps after the chunk counters', as above;
- the slice's power, 89.05 against 88.8 mW (+0.3%), within the 88.6 to 91.3 mW over which the layouts of this record spread;
- the band's drop, 10.65 against 10.16 mV on VDD and 9.75 against 9.65 mV on VSS, the landings on VDD, 8.52 against 8.38 mV, and the VDD sum, 12.26 against 12.00 mV. The band's worst cell is the stream input register ``u_stream_in.data_q[706]`` at (179.3, 3.0) um on the south edge, in the stretch between x = 150 and 200 um where the top's global route also leaves 76 of its 92 edges over the adjusted capacity. The current of the cells in that stretch was not split further;
- the global route's overflow after repair, 92 gcell edges at the top (release 1.0: 15) and 27 at the slice (19), all with free tracks, and the detailed route ends with no violation at both levels;
- the hold of the paths that cross a slice boundary, 14.6 against 32.4 ps, above the top's own worst hold of 9.7 ps.

The landings and the sum on VSS, the top's power and hold, the slice's drop and hold, and both SLVT shares are at release 1.0's figures or better.

Picture
-------

The pictures show the layouts of commit 3a6b91e, release 1.1 as cut again: each level's placed cells in grey, macros and slices in green, and the spare clusters in red. The build draws them from the final DEF with ``flow/common/spare_map.py``.

.. image:: ../doc/images/ctu_slice_spares.png
   :width: 300

.. image:: ../doc/images/scupper_ctu_spares.png
   :width: 600

Floorplan check
---------------

The floorplan check holds both levels to the plan in CI. As a check that it can fail, its spare groups ran on two copies of the first cut's placed top DEF with faults written in. The first copy has ``spare_c07_nand2_a`` unfixed, ``spare_c12_flop_b`` removed, and the input A of ``spare_c20_nor2_a`` moved from the cluster's low tie net to its high one. The second has the output of ``spare_c30_inv_a`` joined to a logic net, and was checked against a reach of 15 um. Both runs exited 1:

.. code-block:: text

   FAIL  spare clusters         81 clusters; mix differs in 1 (spare_c12), 0 spares outside a cluster
   FAIL  spares fixed           1 not fixed, such as spare_c07_nand2_a
   FAIL  spare inputs tied      1 pins not so, such as spare_c20_nor2_a/A
   check_floorplan: scupper_ctu: 3 of the checks failed

   FAIL  spare outputs open     1 connected, such as spare_c30_inv_a/Y
   FAIL  spare reach            19308 registers, the farthest 23.7 um from a cluster with a flop (at most 15): u_null_path.column_data\[49\]$_DFFE_PP_
   check_floorplan: scupper_ctu: 2 of the checks failed

The unchanged DEF passes every group, with the farthest register 23.7 um from a cluster that holds a flop. In the top of 7cdbe1a the farthest register lies 20.8 um away, in the top of release 1.1 as cut again at 3a6b91e 21.5 um, and in the slice of both 16.3 um.

Sign-off settings
-----------------

No check of sign-off names a spare at either level. The structure check takes their tied inputs and open outputs, and the equivalence and RTL checks pass with them in the netlist, so neither level's configuration lists them.

Not run
-------

- The earlier trials of the spare plan (a grid without the offset points, an offset grid without flops, and no clusters over the banks) were built on a machine that was later replaced. Each of them left more endpoints failing at the global route than the plan that was kept. Their builds were lost, so their figures are not quoted.
- Of the trial slices only the release's went through the top. The tops of the other trials are not known.
- The trials at P = 20 um and at the placement densities 0.61 and 0.62 stopped at the routed wire, and the trial at P = 24 um without the offset grid ran only power and IR at sign-off.
- The trials after the release ran sign-off's checks only where named (power, IR and slack), and the top's hold trials only the slack check.
- The layouts of 6cce691 and 7cdbe1a have no clean-checkout ``make signoff`` that ended, no release run of the top, no hand-off build and no ``make draws``. The top of 6cce691 ran only the slack check, and the top of 7cdbe1a its whole run in a checkout without a slice run of its own, as described above.
