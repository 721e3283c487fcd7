SCUPPER-CTU integration notes
=============================

SCUPPER-CTU is delivered as one hard block, ``scupper_ctu``, for chip integration. It contains its four slices (``u_slice0`` to ``u_slice3``, module ``ctu_slice``), which are hardened once and placed as macros inside the top, and 35 memory macros. You place and time only the top, and the slice views are delivered for flat timing of the hierarchy. Eight copies sit on the chip, two per HBM3 stack. The block's behaviour at its ports and registers is given in the SCUPPER-CTU interface, and its internals in the SCUPPER-CTU specification.

The block is not signed off. In the whole sign-off runs of commit 444da02 the slice ends SIGNOFF PASS and the top ends SIGNOFF FAIL. The top's static IR drop at the slices is open there, as a fault of the sign-off command for which the project's own check stands in. Its clock, constraint and exception checks (``clocks``, ``sdc``, ``constrained`` and ``exceptions``) end in an error, not on a finding, because the constraint audit of func at SS ran past its 60-minute time-out. The open items, with their figures and the runs that gave them, are listed at the end of this page.

Outline and layers
------------------

The outline is 501.12 x 250.56 um, with the long edges north and south. It is set by the slices' outline, which is derived from their synthesized area, so the LEF view of each hand-off gives the figure that holds. The hand-off GDS spans exactly that outline.

The block routes signals on M2 to M7 and uses M8 and M9 for its power grid only. Its LEF view blocks M1 to M9 and the Vt implant layers over the whole outline, so you must not route over the block on any layer. Signals reach it only at its edge pins, and power only through its M9 supply pins.

The kit has no layout for the memory macros (``fakeregfile_128x64`` and ``fakeram_256x64``), so their cells in the GDS hold no shapes. The GDS places 34 banks (8 in each slice and 2 in the top) and one schema store. You must merge the memories' own layout into these cells before the chip's DRC and LVS.

Ports
-----

Coordinates are pin centres from the block's south-west corner. The south pins are 0.024 x 0.24 um on M5, and the west pins 0.24 x 0.032 um on M6.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 16 50

   * - group
     - pins
     - edge
     - layer, pitch
     - order
   * - row stream
     - 1,083
     - south
     - M5, 0.192 um
     - from x = 42.492 um eastward: ``in_data[0]`` to ``in_data[1023]``, ``in_slot_valid[0]`` to ``[3]``, ``in_tag[0]`` to ``[51]``, ``in_last``, ``in_valid``, ``in_ready``
   * - core clock and reset
     - 2
     - south
     - M5, 0.192 um
     - ``clk`` at x = 250.428 um, ``rst_n`` at x = 250.620 um
   * - column stream
     - 1,083
     - south
     - M5, 0.192 um
     - ``out_data[0]`` to ``out_data[1023]``, ``out_slot_valid[0]`` to ``[3]``, ``out_tag[0]`` to ``[51]``, ``out_last``, ``out_valid``, ``out_ready`` at x = 458.556 um
   * - APB
     - 83
     - west
     - M6, 0.512 um
     - from y = 2.064 um northward: ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[0]`` to ``[11]``, ``apb_pwdata[0]`` to ``[31]``, ``apb_prdata[0]`` to ``[31]``, ``apb_pready``, ``apb_pslverr``
   * - test
     - 51
     - west
     - M6, 0.512 um
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[23]``, ``scan_out[0]`` to ``[23]``, the last at y = 70.160 um
   * - supply
     - 2
     - top face
     - M9
     - ``VDD`` and ``VSS``, 96 straps each, 1.6 um wide, upright from y = 1.071 to 249.489 um

The 2,168 south pins follow the fabric's pin order.

Power
-----

The supply pins are the block's own M9 straps. VDD straps are centred at x = 4.68 + 5.2k um and VSS straps at x = 2.08 + 5.2k um (k = 0 to 95). The block's M9 and M8 mesh carries the current down to M7 and into the slices, so the chip needs no grid of its own over the block.

The block's IR figures assume bumps on one 50 um grid centred on the outline, 10 columns by 5 rows, with VDD and VSS alternating in a checkerboard. That is 50 bumps, 25 on each rail. Each bump lands on the M9 straps of its rail under a 16 um pad. The bump in column c and row r (both from 0 at the south-west) stands at x = 25.56 + 50c um and y = 25.28 + 50r um, and it is VDD when c + r is even.

.. list-table::
   :header-rows: 1
   :widths: 12 8 8 8 8 8 8 8 8 8 8

   * - y (um)
     - 25.56
     - 75.56
     - 125.56
     - 175.56
     - 225.56
     - 275.56
     - 325.56
     - 375.56
     - 425.56
     - 475.56
   * - 225.28
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 175.28
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 125.28
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 75.28
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 25.28
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The static IR budget is 3% per rail at 1.25 times the power-virus power, counted from the bumps. Drop in the package and above the bumps is outside it. Of the 2.4% (16.8 mV) that this leaves at the workload's own power, the top takes 1.6% and each slice 0.8%. The top's whole sign-off run of commit 444da02 carries 437 mW over the workload's streaming window, the top's own logic and all four slices together. Its band's own cells read 10.6 mV on VDD and 9.8 mV on VSS, within the top's share. The run reads 15.7 mV at the slices, because its grid analysis takes each slice's whole current in down one column at the slice's centre. Drawn at the slices' 352 landings a rail, as the slice's own run draws it, the landings read 8.51 mV on VDD and 8.43 mV on VSS (``make ir-feed``). The slice's whole run of the same commit reads 0.535% on VDD at 89.05 mW.

The two levels' drops add at the slices' cells. The table, from ``make ir-feed`` on those two runs, takes the top's worst landing and the slice's worst cell, which need not lie over one another, so each sum bounds the drop from above. With sign-off's figure at the slices' centres in place of the landings, the sum exceeds the 2.4% of the two shares. That figure stays open as a fault of the command (see Open and listed items).

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - rail
     - slice's own worst cell
     - top's worst landing
     - sum
     - sign-off at the slices' centres
     - sum
   * - VDD
     - 3.74 mV
     - 8.51 mV
     - 12.26 mV (1.75%)
     - 15.68 mV
     - 19.42 mV (2.77%)
   * - VSS
     - 3.31 mV
     - 8.43 mV
     - 11.74 mV (1.68%)
     - 15.42 mV
     - 18.73 mV (2.68%)

These power and drop figures rest on the typical-only memory views and are estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - port
     - clock
     - frequency
     - notes
   * - ``clk``
     - ``clk``
     - 1.4 GHz
     - core clock, timed at SS 0.63 V 100 C with hold at FF
   * - ``pclk``
     - ``apb_clk``
     - 100 MHz
     - APB clock, asynchronous to ``clk``
   * - ``scan_clk``
     - ``scan_clk``
     - 100 MHz
     - scan clock, used only while ``test_mode`` is 1
   * - ``rst_n``
     -
     -
     - core reset, active low, asserted asynchronously
   * - ``presetn``
     -
     -
     - APB reset, active low, asserted asynchronously

Uncertainty is 20 ps for setup and 8 ps for hold on every clock, with 5% OCV on cells and wires.

Insertion delay
~~~~~~~~~~~~~~~

The stream and APB budgets count from the clock's arrival at one reference register of the block, the register nearest the mean arrival of its clock over SS, TT and FF. The SDC names it with ``-reference_pin``: ``u_null_path.u_transposer.g_row[46].row_bits[44]`` for ``clk``, ``u_apb.holding[0]`` for ``apb_clk`` and ``u_null_path.u_transposer.g_row[12].row_bits[5]`` for ``scan_clk`` in shift. Setup budgets count from its late arrival and hold budgets from its early arrival.

.. list-table::
   :header-rows: 1
   :widths: 16 10 37 37

   * - clock
     - corner
     - Liberty view, min to max (ps)
     - reference register, early to late (ps)
   * - ``clk``
     - SS
     - 565.3 to 665.2
     - 618.1 to 713.5
   * - ``clk``
     - TT
     - 445.1 to 521.7
     - 479.9 to 552.1
   * - ``clk``
     - FF
     - 375.1 to 443.4
     - 402.0 to 461.0
   * - ``pclk``
     - SS
     - 114.1 to 122.2
     - 118.6 to 140.7
   * - ``pclk``
     - TT
     - 85.3 to 91.4
     - 88.4 to 104.1
   * - ``pclk``
     - FF
     - 69.0 to 74.1
     - 71.6 to 83.7
   * - ``scan_clk``
     - SS
     - no view in shift
     - 549.0 to 640.9
   * - ``scan_clk``
     - TT
     - no view in shift
     - 421.0 to 489.9
   * - ``scan_clk``
     - FF
     - no view in shift
     - 349.3 to 404.9

The Liberty figures are the views' clock tree delays for an ideal edge at the pin. The reference figures are the arrivals with the port's ``BUFx2_ASAP7_75t_L`` driver, read from the hand-off netlist and parasitics. Both come from the hand-off build of commit 84ef312, whose layouts are those of commit 444da02. Sign-off's own mean arrival over all the top's registers, in the top's whole run of commit 444da02, is 679.5, 528.8 and 443.5 ps for ``clk`` at SS, TT and FF, 126.7, 94.2 and 76.1 ps for ``pclk``, and 605.0, 465.3 and 386.9 ps for ``scan_clk``.

Your clock tree must reach the block's ``clk`` pin early by about this insertion delay, so that the fabric's stream registers are clocked with the block's reference register. The Liberty view's arcs already hold the insertion, so a chip timing run with the view shows the remaining port slack directly. Any imbalance comes out of the stream budgets.

Resets
~~~~~~

Hold ``rst_n`` low for at least 8 ``clk`` cycles and 3 ``pclk`` cycles, and ``presetn`` low for at least 3 ``pclk`` cycles and 8 ``clk`` cycles. Both clocks must run while either reset is held. The resets need no order. The block synchronizes each reset's release in its own domain, so you can drive both from any source and release them in either order.

``in_ready`` and ``out_valid`` fall as soon as ``rst_n`` falls, and ``apb_pready`` as soon as ``presetn`` falls, without a clock edge. A consumer on the column stream must accept ``out_valid`` falling without a transfer at that moment. The constraints give these arcs one clock period less the output budget, 429 ps from ``rst_n`` and 5 ns from ``presetn``.

A reset of one domain alone is allowed. A core reset loses the blocks in flight, clears the active configuration and makes APB accesses to ``COMMIT``, ``STATUS`` and ``SCHEMA`` end with ``apb_pslverr``, while the schema store keeps its contents. The APB side takes the reset through a synchronizer, two to three ``pclk`` cycles after ``rst_n`` falls, and such accesses keep failing for two to three ``pclk`` cycles after ``rst_n`` rises, so wait three before your first access. An access whose ``apb_pready`` rises before the APB side has taken the reset completes as served, and a write that the core stored before then can still end with ``apb_pslverr``, so read the entry back. An APB reset clears ``CONFIG`` and leaves the core's traffic running. A schema write or commit that the reset cuts off can still take effect, so read the entry or ``STATUS`` back afterwards.

Bring-up
--------

After power-up, bring the block up as follows.

1. Start ``clk`` and ``pclk``, hold ``rst_n`` and ``presetn`` low for their minimum lengths, then release them.
2. Read ``ID`` and check bits 31 to 8 (0x5CC7A0). Bits 3 to 0 give the lane count L, which sets how many fields a word can hold at full rate.
3. Write every entry of the schema bank that you will use (entries 0 to 127 for bank 0, 128 to 255 for bank 1). Write each entry in two halves, lower half first. The lower half goes to 0x800 + 8e and the upper half to 0x804 + 8e, and only the upper-half write stores the entry. The store is not cleared by reset, so an entry that you skip holds unknown data.
4. Write ``CONFIG`` with the mode (bit 0) and the bank (bit 1).
5. Write 1 to ``COMMIT``.
6. Poll ``STATUS`` until ``commit_busy`` is 0 and ``configured`` is 1. ``in_ready`` then rises, and the first row or beat taken is row 0 of block 0.

To change the schema or mode later, write the other bank, write ``CONFIG`` and ``COMMIT``, and poll ``STATUS`` again. You can keep the streams running, because the change takes effect at a block boundary after the earlier blocks have left. Check ``STATUS.framing_error`` and ``STATUS.protocol_error`` after each block that matters, and clear them by writing 1.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - ports
     - clock
     - input delay
     - output delay
     - mode
   * - ``in_*``, ``out_*``
     - ``clk``
     - 320 ps
     - 285 ps
     - func
   * - ``apb_*``
     - ``apb_clk``
     - 5 ns
     - 5 ns
     - func
   * - every data, stream, APB and reset port
     - ``scan_clk``
     - 3 ns
     - 3 ns
     - shift

The delays are the time used outside the block, counted from the reference register's arrival above. Minimum delays are 0 ps, so the block meets hold with inputs that change at the clock edge, and its outputs never change before the edge. Every input is timed with a ``BUFx2_ASAP7_75t_L`` driver, and every output with a 5 fF load. If your driver or load is heavier, time the block with your own figures from its Liberty view.

``rst_n`` and ``presetn`` are asynchronous. In the Liberty view they carry setup and hold arcs to ``clk`` and ``pclk``, taken from the reset synchronizers' clear pins, because the model cannot hold the constraints' bound to those pins. Declare those arcs false in your chip constraints. The block's own constraints bound each reset from its pin to its synchronizers within one period of their clock. The top's whole sign-off run of commit 444da02 meets that bound with 352.9 ps to spare at SS, from ``rst_n`` to the core's synchronizer. The view also gives ``scan_in`` a setup arc to ``clk`` in func, which the chains ignore while ``scan_en`` is 0.

Modes and test
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - mode
     - ``test_mode``
     - ``scan_en``
     - hold
   * - func
     - 0
     - 0
     - ``scan_clk`` low. ``scan_out`` stays low.
   * - shift
     - 1
     - 1
     - ``clk`` and ``pclk`` low, ``rst_n`` and ``presetn`` steady. Every scan flop shifts on ``scan_clk``.
   * - capture
     - 1
     - 0
     - ``clk`` and ``pclk`` low, one ``scan_clk`` pulse

The constraints cover func and shift. Capture is timed by a project script, which on the final layout of commit 444da02 meets hold by 71.1 ps from the APB domain to the core and by 71.7 ps from the core to the APB domain at FF.

In test mode a clock mux at the root of each domain passes ``scan_clk``, and the reset synchronizers pass ``rst_n`` and ``presetn`` straight through. The muxes are plain AND-OR gates, so change ``test_mode`` only while ``clk``, ``pclk`` and ``scan_clk`` are all low. Reset the block after returning to func, since the registers then hold scan data. The scan shift simulation shifts every chain with ``clk``, ``pclk``, ``rst_n`` and ``presetn`` held low.

The block has 24 scan chains, which cover every flip-flop except those of the reset synchronizers, which need an asynchronous clear. Every scan flop passes the chain on its inverted output, so a chain of odd length returns its data inverted.

.. list-table::
   :header-rows: 1
   :widths: 22 28 25 25

   * - chains
     - ports
     - flip-flops
     - contents
   * - 0 to 15
     - ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``
     - 2,452 or 2,453 (every fourth 2,453)
     - slice s holds chains 4s to 4s+3
   * - 16 to 23
     - ``scan_in[16]`` to ``[23]``, ``scan_out[16]`` to ``[23]``
     - 2,413 each
     - the top's own 19,304 flip-flops

At the 100 MHz shift clock a full load of 2,453 bits takes 24.5 us.

Spare cells
-----------

Both levels carry spare cells for a functional fix in metal only. They stand in clusters of 19 cells: two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, an AO22 (a multiplexer with a spare inverter), two inverters and a buffer in LVT, a NAND2, a NOR2, an inverter and a buffer in SLVT, two scan flops, and a tie-high and a tie-low cell. The specification's floorplan section gives the cells and their drives.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - level
     - clusters
     - where
   * - slice
     - 40
     - a 22 um grid over the core. Every register lies within 16.3 um of a cluster.
   * - top
     - 81
     - a 30 um grid over the core, and a second grid offset by 15 um over the band. The slices and the channels between them hold none. Every register lies within 20.9 um of a cluster.

The table gives the layouts of commit 444da02, which these notes describe. Release 1.1, as cut again at commit 3a6b91e, has the same cluster counts on the same grids, with every register of the top within 21.5 um of a cluster. The release's first cut, commit a59702e, had 53 clusters in the slice, on a 24 um grid and a second grid offset by 12 um east of the banks, with every register within 20.4 um of one (run record Spare cells). Its names and connections follow the same rules.

A spare is named ``spare_cNN_ROLE``, and its cluster's tie nets ``spare_cNN_lo`` and ``spare_cNN_hi``. Inputs of the NAND2, AOI22, AO22 and inverter roles sit on ``spare_cNN_hi``, all other inputs on ``spare_cNN_lo``, so each flop's clock, data, scan input and scan enable are low. Outputs are open. The cells and the tie nets are marked do-not-touch and placed fixed. The flops are on no clock tree and no scan chain.

To make a fix in metal only, start from the released routed database (``6_final.odb`` of the level) and work in a script that the build runs as a stage of its own:

1. Find the spares near the fix by query, for example every instance whose name matches ``spare_c*`` within some distance of the cells to be changed, and pick from one cluster where you can.
2. Clear do-not-touch on the chosen cells and on the tie nets that you change (``setDoNotTouch 0``).
3. Move each used input off its tie net and onto the logic net, and connect the output to its new loads. Leave unused inputs tied. A spare flop takes its clock from the nearest leaf net of the register tree, and its scan input and enable stay low, so it stays out of the chains.
4. Route the changed nets alone: ``global_route -start_incremental``, ``odb::dbWire_destroy`` on each net whose pins changed, ``global_route -end_incremental``, then ``detailed_route``. Do not place or legalize, since every cell must stay where it is. Do not run the level's routed timing ECO on the fix: it resizes and buffers, and its threshold-voltage recovery changes cells between SLVT and LVT, which changes the implant layers, a base layer.
5. Write the database, the GDS and the netlist as a new flow variant, and run the level's sign-off on them.

The fix's sign-off configuration includes the level's limits and adds a ``[frozen]`` table against the released database. It keeps the base layers, the placement, the ports, the pins, the pin order and the outline. Every cell that the fix touches is a spare, so ``base_layers`` and ``placement`` hold. A spare flop put on the clock tree changes the tree's sinks, and it is listed under ``except`` with the reason:

.. code-block:: toml

   [frozen]
   start = "build/ctu_slice/results/6_final.odb"
   keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
   except = ["spare_c12_flop_a"]
   reason = "metal-only fix; spare_c12_flop_a joins the register tree"

Sign-off's equivalence check then compares the changed netlist with the changed RTL, as every fix must.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final routed databases, into ``build/handoff/scupper_ctu`` and ``build/handoff/ctu_slice``. It depends on the final layout stages and reruns a view only when the content of its inputs changes. The views are generated and never committed.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - view
     - corners
     - content
   * - GDS
     -
     - the final layout, with the slices merged into the top's GDS and empty memory cells
   * - LEF
     -
     - outline, signal and supply pins, and blockages over the whole outline on every layer in use
   * - Liberty
     - SS, TT, FF
     - timing model in func, one corner per file, each written with only its corner loaded and without the port drivers
   * - netlist
     -
     - the final Verilog netlist, with the slices and memories as cells and no physical-only cells
   * - SPEF
     - SS, TT, FF
     - the level's own routed wires, without those inside the slices
   * - SDC
     - func, shift
     - the constraints of each mode, as the timer holds them, with drivers, loads and derates, in ps and fF
   * - manifest
     -
     - each file with its size and SHA-256, the commit and state of the checkout, the source database, and the level's last sign-off verdict

The corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). Each Liberty view carries the 5% OCV and the memories' 10% derate inside its arcs. The views model func only, so time shift with the netlist, the SPEF and the shift SDC.

The layout tool's extraction gives one SPEF for all corners, so each corner's SPEF is extracted afresh in its own session with the kit's rules file. That file holds one model, so the three SPEFs carry the same values and differ only in node numbering. Sign-off extracts with its own tool and reads less wire capacitance on the same layout (212.7 pF on the top against 233.1 pF here, and 128.9 pF on the slice against 138.7 pF, on the layouts of commit 444da02).

To time the hierarchy flat, link the top's netlist with the slice's netlist and read each copy's parasitics from the slice's SPEF with ``read_spef -path u_sliceN``. To time the block as a cell, use the top's Liberty and LEF views.

Read-back
---------

``make handoff-check`` reads every view back and fails when a read fails. The figures below come from the hand-off build of commit 84ef312, whose layouts are those of commit 444da02, made in the checkout after the ``make signoff`` of commit 444da02. The hand-off build of release 1.2 (commit 9818d09) found every layout and view stage up to date against it, so it holds the same files, and its read-back passed the same 12 reads. Each manifest of that build names commit 9818d09 with a clean tree. Its sign-off line names the slice's whole run (SIGNOFF PASS) and the top's release run (SIGNOFF FAIL, on its open IR item and its record check), each on the same GDS.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - read
     - result
   * - each GDS in KLayout
     - ``ctu_slice`` is the only top cell, with 200 cells and an extent of 110.700 x 174.690 um equal to its LEF, and 8 bank placements. ``scupper_ctu`` is the only top cell, with 237 cells, 501.120 x 250.560 um, 4 slice placements, 2 banks and the schema store. Only the memory cells hold no shapes.
   * - top netlist, slice LEF and Liberty, top SPEF, func SDC, all corners
     - linked with 81,727 instances. Setup +4.5 ps at SS and hold +10.6 ps at FF over all paths, and +4.5 ps and +11.5 ps over the port paths.
   * - the same with the shift SDC
     - setup +3,538.2 ps at SS and hold +10.6 ps at FF
   * - slice netlist, SPEF and SDC
     - setup +27.3 ps at SS and hold +12.9 ps at FF in func, hold +12.9 ps at FF in shift
   * - top LEF and Liberty alone, in a wrapper of the same ports, one corner a session
     - 2,302 pins, as many as the netlist's port bits. With the outside registers clocked at the reference register's arrival, port paths meet setup by +5.9 ps at SS and hold by +9.8 ps at FF (TT +107.9 and +19.9 ps).
   * - slice LEF and Liberty alone
     - 582 pins, as many as the netlist's port bits. Port paths meet setup by +28.2 ps at SS and hold by +18.3 ps at FF.

The models agree with the netlists on the same port paths within 3.3 ps at every corner. The top's model is 1.4 ps more optimistic in setup at SS and 1.7 ps more pessimistic in hold at FF, and the slice's model is 0.9 ps more optimistic in setup at SS and 2.7 ps more optimistic in hold at FF. Sign-off extracts and times with its own tools, and its whole run of commit 444da02 reads the same top tighter at every corner. It gives setup +1.9 ps at SS (2.6 ps tighter) and hold +7.0 ps at FF (3.6 ps tighter), and its setup figures at TT and FF are up to 3.6 ps tighter, so allow for that difference. For the slice, its whole run of the same commit reads setup +31.2 ps at SS, 3.9 ps looser than this read.

The top has 1,387 drivers that read no parasitics, and the slice 697. Of the top's, 1,377 are the open outputs of its spare cells (17 in each of its 81 clusters), which connect to no net. The other ten are outputs of full-adder cells that drive nothing: seven carry outputs on nets with no load and no wire, and three sum outputs on no net. The slice's are the open outputs of its 40 clusters (680) and 17 full-adder carry outputs of the same kind, 16 on nets with no load and no wire and one on no net.

Estimates
---------

The memory macros have typical Liberty views only. They are timed at every corner with a 10% derate, and every figure that rests on them is an estimate. That covers the timing through the banks, the bitmap store and the schema store in every view and every figure above, the hold delay at the memory inputs at FF, and the power and IR drop figures, which take 2.6 mW for each two-port macro and 1.8 mW for the schema store.

Open and listed items
---------------------

The top's IR drop at the slices stays open in sign-off as a fault of the command, and the project's own check stands in for it. Figures are from the whole sign-off runs of the ``make signoff`` of commit 444da02, from the project's checks run on those runs in the checkout of commit 84ef312, and from the hand-off build of commit 84ef312, whose layouts are those of commit 444da02.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - item
     - figure
     - run
   * - top's static IR drop at the slices, open in sign-off as a fault of the command
     - sign-off reads 15.7 mV on VDD and 15.4 mV on VSS (2.240% and 2.203%) at the slices' centres, against 1.6% (11.2 mV), at 437 mW. Drawn at their landings the slices read 8.51 and 8.43 mV, and the band's own cells read 10.57 mV on VDD and 9.61 mV on VSS. Estimate.
     - top sign-off and ``make ir-feed``
   * - flat timing across the hierarchy
     - met: worst +4.4 ps (func setup at SS), hold +6.1 ps at FF in func and in shift
     - ``make flat-timing`` on the whole runs
   * - top's sign-off verdict
     - SIGNOFF FAIL. 24 checks pass, ``ir`` is open as above, and ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` end in an error with no finding, because the constraint audit of func at SS ran past its 60-minute time-out
     - top sign-off
   * - top's clock, constraint and exception checks
     - a run of these four checks alone, with five times the base time-out, gives AUDIT-PENDING
     - top sign-off of those four checks, commit c38d6ec
   * - slice's sign-off verdict
     - SIGNOFF PASS, setup +31.2 ps at SS, hold +12.4 ps at FF, IR 0.535%
     - slice sign-off
   * - top's cell count
     - 81,720 placed, 1,539 of them spare cells, and 50,484 synthesized, above the plan's first estimate of 30,000 for the top's own logic and within its corrected planned size of 100,000
     - top sign-off
   * - memory layout
     - the memory cells in the GDS are empty, because the kit has none
     - hand-off build, commit 84ef312
   * - reset and scan arcs in the Liberty views
     - ``rst_n`` and ``presetn`` carry setup and hold arcs, and ``scan_in`` a setup arc, that need chip constraints (see Timing at the ports)
     - hand-off build, commit 84ef312
