SCUPPER-CTU specification
=========================

SCUPPER-CTU is the row-to-column transposer of an analytics query accelerator. It takes fixed-length rows of up to 128 bytes on a 1,024-bit valid/ready stream, one row per cycle, in blocks of exactly 128 rows. It returns dense 32-byte column chunks and 128-bit null bitmaps, tagged, on a 1,024-bit output stream. In reverse mode it turns chunks and bitmaps back into rows through the same memories. The block is built in ASAP7 and runs at 1.4 GHz (714 ps) at SS, 0.63 V, 100 C, with hold met at FF. It holds about 266,000 placed cells and 35 SRAM macros, and eight copies sit on the chip, two per HBM3 stack.

Everything that you can see at the ports and registers is given in the SCUPPER-CTU interface, which wins where this page differs from it. This page explains how the design meets that interface. A figure measured on the design names the run record or commit that produced it. Figures that rest on the typical-only SRAM views are estimates.

Data flow
---------

Forward mode
~~~~~~~~~~~~

The top registers each row at the pins and splits it into four 32-byte segments. Segment s (row bytes 32s to 32s+31) goes to slice s, which holds it as four 64-bit words. Word c of row r is written to bank (c + r) mod 4 at address r. A row write therefore touches every bank once, and so does a column read of word c over rows 4m to 4m+3. Each slice has two sets of four banks, so that one block is written while the previous one is read.

A read cycle fetches word c of four consecutive rows (32 bytes). The four-way unskew rotation puts the rows back in order, and the result is registered in the cycle of the read. Each of the slice's L extraction lanes holds one field of word c, given as a byte mask. The lane selects the field's bytes from the four rows, appends them to a 64-byte window and emits a dense 32-byte chunk each time 32 bytes are full. One pass over a word takes 32 read cycles per block and serves up to L fields. A word with more than L fields takes further passes of 32 cycles each, and a word with no fields is skipped.

Row bytes 0 to 7 are the null header, which carries no fields. The top's null path transposes the header bits of each block into one 128-bit bitmap per nullable column and sends them, two to a beat, in slot 0 of the output stream. Each slice sends its chunks in its own slot, and the output merge adds the tags.

Every block has exactly 128 rows, so the top knows which row is a block's last before it arrives. ``in_last`` is only a framing check. A page whose row count is not a multiple of 128 is padded by its sender.

Reverse mode
~~~~~~~~~~~~

The row stream carries chunks and bitmap beats in four slots, in the order that the interface fixes. Slot s feeds slice s, whose lanes scatter the chunk bytes back into merged words through the same crossbar, and whose banks hold the block until its rows are read out in order. The bitmaps go through the transposer the other way and become the header bits. The lanes of one pass write merged words in lockstep, and each lane holds at most two chunks (its 64-byte window), so the slot order is by pass first, then by the first row that a chunk covers, ties in field-table order. The stream input counts each slot's items on its own, which lets a slot run one block ahead of the others (the interface gives the rules), and a block with no items closes on its ``in_last`` beat. On read-out, row bytes and header bits that the active schema does not map are forced to zero.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - unit
     - level
     - function
   * - stream input
     - top
     - registers ``in_*`` at the pins, splits rows (forward) or routes slots (reverse) to the slices, drives ``in_ready`` from slice credits and the holds below
   * - null path
     - top
     - 64 x 64-bit transposer for the header bits, bitmap store of two 128x64 macros, bitmap reader
   * - output merge
     - top
     - receive queue for each slice, slot arbitration, tags, two-entry output skid on ``out_*``
   * - schema
     - top
     - 256x64 schema store, its APB window, loader that copies the committed bank into the slices
   * - APB and control
     - top
     - registers on ``pclk``, four-phase request/acknowledge crossings to the core, status
   * - clock, reset and test
     - top
     - test clock muxes, reset synchronizers, scan control
   * - bank array
     - slice
     - eight 128x64 two-port banks in two sets, write skew, read unskew and read register, row-progress interlock
   * - read engine
     - slice
     - pass sequencing over words and rows, set swap, count of reads left
   * - extraction lanes
     - slice
     - L lanes, each a 32-to-32-byte crossbar with precomputed selects, a 64-byte window and chunk emission, with the crossbar scattering bytes in reverse mode
   * - output queue
     - slice
     - chunk queue toward the top, credit return
   * - field table
     - slice
     - valid, byte mask and column for each word and slot, loaded from the schema store

The lane count L is the sizing parameter, and it is 3. Trial synthesis of the slice at every L from 1 to 4 gave the counts below, with the banks (run record Slice lane count). L = 3 comes nearest the planned 56,000 cells. Software reads L from the ``ID`` register.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - L
     - cells with banks
     - flip-flops
   * - 1
     - 29,495
     - 8,048
   * - 2
     - 40,209
     - 8,882
   * - 3
     - 53,769
     - 9,705
   * - 4
     - 67,810
     - 10,533

Throughput and latency
----------------------

Writing a block takes 128 cycles. Reading it takes 32 cycles per pass, so at most 128 cycles while no word holds more than L fields, and the block then streams at one row per cycle. Each extra pass adds 32 cycles per block, which shows as ``in_ready`` low.

Rows reach each slice through its input buffer of 12 entries, and the top holds one credit for each entry. The credit loop is 6 cycles long, so credits never hold ``in_ready`` low at one row per cycle. The testbench's workload run measures 1.000 row per cycle (commit 75d415c).

A block's read starts once its last row is written and the previous block's read has ended. The top holds row 127 of block k+1 until every slice reports that its read of block k has eight or fewer reads left, or has ended. The report is a registered flag from the slice's count of reads left, and it carries the parity of the block that it describes. Eight reads cover the flag's path to ``in_ready`` (a register in the slice, one in the top and the ``in_ready`` register) and the last row's path to the banks (input register, distribution, slice input register, bank write). A release that waited for idle read engines would add about seven cycles to every block.

The prediction can be wrong when ``out_ready`` stalls a read after the release. The row-progress interlock then guards the banks: a row of block k+2 is written to a set only after block k's last pass over that set has read the row, or at once where block k has no pass over it (a slice whose words carry no fields releases its set as its last row is written). No bank is read and written at one address in one cycle. The bitmap store has a similar guard, an occupancy flag for each block parity, which holds row 0 (forward) or the first beat (reverse) while the earlier block of that parity still has bitmaps in the store. The flag is set when the block's first row (forward) or first bitmap beat (reverse) is taken, ahead of the block's first store write, so that a short reverse block two blocks later already sees it at its first beat. It is cleared when the block's last bitmap has been read out (forward) or taken by the transposer (reverse). Steady traffic never meets this hold, because a block's bitmaps leave within about 70 cycles of its end.

The output merge counts a block as open from the cycle after it closes at the input until its ``out_last`` beat is pushed into the output skid, and the input stops at a block boundary while six blocks are open. The two beats that the output register and the skid hold, and reverse blocks that closed in the last three cycles, are not in the count, so a block can still start while up to eight (forward) or nine (reverse) earlier blocks lack their ``out_last``. This hold, too, never engages in steady traffic.

The output stream carries four 256-bit slots a beat. Slices 1 to 3 can fill their slot completely (four words of 32 chunks each). Slice 0 skips its header word and sends at most 96 chunks, and bitmap beats take slot 0 ahead of it, so its read is stretched to at most 128 cycles (96 chunks and 32 bitmap beats). The nullable mask may name columns that have no field, so all 64 columns can be nullable, and slot 0 is then exactly full. At most 15 words carry fields (120 bytes of each row), and one pass per word allows 15L fields, 45 at L = 3.

While ``out_ready`` is high, the rows of reverse blocks whose items are all in leave at about 95% of one row per cycle, because the header loader leaves about three bubbles each time it moves on to the next 64 rows. The sustained rate is set by the input. All slots share ``in_ready``, so the slowest slot sets the pace of every slot. The store takes bitmap beats at one every two cycles, and a lane takes at most two chunks every three cycles, because each half of its window stays closed for a cycle after its chunk has been scattered. With all 64 columns nullable, one 8-byte field in every word that can hold one, every slot full and the input at full rate, a block takes 208 cycles at the input (32 beats at one every two cycles and 96 at two every three). Twelve such blocks leave at 0.635 rows per cycle from the first row to the last, a figure that tends to 128/208 = 0.615 over more blocks, and the rows of each block, which meet those bubbles only once, leave at 0.977 (RTL of commit 3ef1ff4). The interface sets no reverse rate.

A block's first column chunk must leave at most 24 cycles after its row 127 is taken, while ``out_ready`` stays high from that row on. The forward path is budgeted below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - cycles
   * - input register at the pins
     - 1
   * - row distribution to the slices
     - 1
   * - slice input register and write skew
     - 1
   * - bank write of the last row, read engine start
     - 1
   * - bank read, unskew and read register
     - 1
   * - lane select and crossbar (two stages)
     - 2
   * - window fill, worst case one-byte fields (seven more reads)
     - 7
   * - chunk register and slice queue
     - 1
   * - slice to top register
     - 1
   * - merge, tag and output register
     - 1
   * - total
     - 17

This leaves 7 cycles of margin. Because the release comes at eight reads left, the new read can start up to a cycle after the last row's write, so the worst case is 18 cycles. The testbench measures 12 cycles in its workload run (3-byte fields) and at most 18 over all its runs (commit 75d415c).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 16 44

   * - instances
     - macro
     - size (um)
     - use
   * - 32 (8 per slice)
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - bank sets A and B, banks 0 to 3
   * - 2
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - bitmap store, where macro 0 holds rows 0 to 63 of each bitmap and macro 1 rows 64 to 127, at address {block parity, column}
   * - 1
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - schema store, at address {bank, slice, word, slot}

Every macro sits behind a wrapper module. The project writes the behavioural model of each macro, because the kit ships none with these ports.

The kit's Liberty views of these macros are typical only. They are timed with a 10% derate, and every figure that rests on them is an estimate. Clock to read data is 218 ps, 240 ps derated. Input setup and hold are 50 ps at every corner, so every macro input needs hold delay at FF. For IR each two-port macro counts 2.6 mW and the schema store 1.8 mW, which are estimates too. The views' own internal power tables are far above these figures, so sign-off reads run-time copies of the Liberty files without internal power, and the macro power comes from the specification's figures alone.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 26 14 14 30

   * - clock
     - port
     - period
     - modes
     - source
   * - ``clk``
     - ``clk``
     - 0.714 ns
     - func
     - core clock, south edge
   * - ``apb_clk``
     - ``pclk``
     - 10 ns
     - func
     - APB clock, asynchronous to ``clk``
   * - ``scan_clk``
     - ``scan_clk`` (top), ``clk`` (slice)
     - 10 ns
     - shift
     - scan clock, asynchronous to both

Uncertainty is 20 ps for setup and 8 ps for hold on every clock, with 5% OCV on cells and nets. Every crossing between ``clk`` and ``apb_clk`` goes through a two-flop synchronizer or the four-phase handshake built on them, and is bounded by a maximum delay in the constraints rather than cut.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - mode
     - ``test_mode``
     - ``scan_en``
     - use
   * - func
     - 0
     - 0
     - normal operation on ``clk`` and ``pclk``
   * - shift
     - 1
     - 1
     - every scan flop shifts on ``scan_clk``
   * - capture
     - 1
     - 0
     - one capture pulse on ``scan_clk``, timed by a project script and not by the constraints (see Test)

In test mode a clock mux at the root of each domain selects ``scan_clk``, so both domains run on it through their own trees. Scan outputs at the top are gated with ``test_mode`` and stay low in func.

Resets
~~~~~~

``rst_n`` (core) and ``presetn`` (APB) are active low. Each is asserted asynchronously and released through a two-flop reset synchronizer in its own domain. Scan flops in ASAP7 have no asynchronous clear, so every other register resets synchronously from the synchronized reset. The slices take the synchronized core reset as a registered input.

A registered ready would still accept a transfer at the first edge of a reset. To avoid that, ``in_ready`` and ``out_valid`` are gated with the raw ``rst_n``, and ``apb_pready`` with the raw ``presetn``, and the constraints bound the delay of those arcs. No port accepts or offers a transfer while the logic behind it is in reset.

The APB domain takes the raw ``rst_n`` as data through a two-flop synchronizer (``u_core_alive_sync``) that no reset clears, so every APB register sees a core reset at one ``pclk`` edge. The crossings between the domains use a four-phase request/acknowledge handshake. Each side leaves reset waiting for the other side's signal to be low before it starts or accepts a request, and the core drops a request whose ``req`` falls before it is served.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n`` alone
     - Clears the datapath, the slices, the null path, the error flags and the active configuration, so ``configured`` reads 0 and blocks in flight are lost. ``in_ready`` and ``out_valid`` fall at once, and ``in_ready`` stays low after the release until a commit completes. The schema store and the APB registers keep their contents. The APB side sees the core in reset at the third rising ``pclk`` edge after ``rst_n`` falls, or the fourth after a metastable first sample. There it ends an access to ``COMMIT``, ``STATUS`` or ``SCHEMA`` whose ``apb_pready`` has not yet risen with ``apb_pslverr`` and lowers its request. Its view of the core leaves reset at the same count of edges after ``rst_n`` rises, so an access whose setup phase ends before then also ends with ``apb_pslverr``. The core reset keeps the response register, because the APB side may still be taking a response on a late synchronized acknowledge.
   * - ``presetn`` alone
     - Clears ``CONFIG``, the schema holding register and the APB side of the handshake, and abandons an access in progress. ``apb_pready`` falls at once. The core keeps its active configuration and its traffic, and drops a request that it has not yet served. A request that the core serves before it sees ``req`` fall still takes effect.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The interface asks you to hold ``rst_n`` low for at least 8 ``clk`` cycles and 3 ``pclk`` cycles, and ``presetn`` low for at least 3 ``pclk`` cycles and 8 ``clk`` cycles, with both clocks running. The RTL needs less, and the specified figures keep the difference as margin. A reset must outlast the longest chain of registers that it clears in its own domain. It need not outlast the handshake, because each side leaves reset waiting for the other side's signal to be low.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - chain of ``rst_n``
     - length
   * - asynchronous assertion to the first ``clk`` edge, at which the top's registers clear
     - 1 ``clk``
   * - the slice's reset through two registers (one in the top beside the slice, one at the slice's input), so the slice clears at the third edge
     - 2 ``clk``
   * - total
     - 3 ``clk``

The specified 8 ``clk`` cycles leave 5 in hand. The APB side must also sample ``rst_n`` low at least once. Its synchronizer's first stage does so for certain when ``rst_n`` stays low across one whole ``pclk`` period plus the flop's setup and hold time, so the design needs a little over 1 ``pclk`` cycle, and the specified 3 leave nearly 2 in hand. A shorter pulse can pass the APB side unseen, and an access that waits for the core's acknowledge then waits for good, because after its reset the core serves no request until it has seen ``req`` low.

The APB reset's chain is a single edge. The APB registers clear and ``req`` falls at the first ``pclk`` edge after ``presetn`` is asserted, so the design needs 1 ``pclk`` cycle. The specified 3 ``pclk`` cycles leave 2 in hand, and the 8 ``clk`` cycles are margin. The low ``req`` reaches the core through its two-flop synchronizer, with one edge for a metastable sample, 3 ``clk`` cycles after it falls. A request that the core serves within those cycles still takes effect although the APB access was abandoned. This race remains, and the interface states it. The APB side leaves reset waiting for ``ack`` to be low, so the late ``ack`` cannot end a new access.

Levels and partitions
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 20 20

   * - level
     - module
     - instances
     - cells at synthesis
     - cells placed
   * - slice
     - ``ctu_slice``
     - ``u_slice0`` to ``u_slice3`` in the top
     - 45,914 without the banks
     - 52,075
   * - top
     - ``scupper_ctu``
     - one
     - 49,936 own logic
     - 57,974 own logic

The slice figures come from the run record Slice lane count (commit 508d008), where synthesis gave 9,809 flip-flops, 217 clock gates and 6.4% SLVT cells. The top's come from its placement with eight top chains (commit fc0aabc), with 19,304 flip-flops at synthesis. The plan allowed 56,000 cells for each slice and 30,000 for the top's own logic. The top is far above that figure with every function in, because of two units. The transposer holds 4,096 flip-flops with a write mux for each bit and two sets of 64 read muxes of 64 to 1, about 17,000 cells. The four receive queues hold 8 entries each in 8,640 clock-gated flip-flops, about 13,600 cells. The whole block is then about 4 x 52,075 + 57,974 = 266,000 placed cells, against the plan's 255,000.

The slice is hardened once and placed four times, with no parameter override. It is tested where it stands, by the top's testbench. Its power and IR are taken from ``u_slice1``, because slice 0 skips its header word and idles a quarter of its read cycles, so it would understate the busiest copy.

Every port of the slice is registered on both sides, so no combinational path crosses the boundary. Flow control between the slices and the top uses credits. Because the hierarchy is signed off level by level, a project script times it flat (see the SCUPPER-CTU test plan).

Floorplan
---------

Slice
~~~~~

The slice's outline is derived from its synthesized area at 56% utilization at the start of placement (commit 508d008). The count includes the area that the scan flops add when they replace the plain ones after the floorplan, and the taps.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area (um²)
   * - standard cells from synthesis
     - 7,377.0
   * - scan flops, 9,809 swapped in, added area
     - 715.1
   * - port buffers, 582
     - 42.4
   * - eight banks, 8.36 x 33.6 um each
     - 2,247.2
   * - tap and end-cap cells
     - 100.8
   * - total
     - 10,482.4
   * - core at 56%
     - 18,718.6

At the plan's shape of 102:162 and snapped to sites and rows, the core is 108.540 x 172.530 um. A 1.08 um margin for the pins makes the outline 110.700 x 174.690 um. Utilization at the start of placement is 55.7% (run record Slice placement).

The eight banks stand in two stacks of four. Set A is against the west edge, mirrored (MY) so that its pins face east. Set B (R0) faces it across a 20.04 um channel of standard-cell rows. The banks stand at a pitch of 128 rows (34.56 um), because every bank's pins must sit on the M4 track pitch as well as on a row, so a stack of four is 137.28 um high. Both stacks are centred vertically, with 18.36 um of rows below them and 16.89 um above. The placer puts the read register east of set B, where the lanes' crossbars take it, rather than in the channel. In the routed slice, 236 of its 256 bits stand within 20 um of set B's east edge and 4 stand in the channel (run record Slice clock tree, routing and sign-off). With the stacks against the north edge, the paths from the input buffer by the south pins to the far banks missed setup by 53.9 ps after placement, and centring took that to 27.0 ps (run record Slice placement). The lanes and the output queue fill the east part, and the port registers sit along the south edge. Macros use R0 and MY only.

The slice has 582 signal pins, all on its south edge, facing the band. They stand on M5 tracks across the whole edge, about 0.175 um apart, in groups from west to east: scan inputs, input segment, credits, clock and reset, configuration, status, output segment and scan outputs.

Top
~~~

The top is a 2:1 rectangle of 501.12 x 250.56 um, with its core inset by 1.08 um. The four slices stand in one row along the north edge of the core, ``u_slice0`` at the west. A band along the south edge holds the top's own logic and the wires between the stream pins and the slices.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - um
   * - slice width
     - 110.700
   * - slice pitch, the widest under 110.700 + 12 on the 0.144 um grid of the M3 and M5 tracks
     - 122.688
   * - channel between slices
     - 11.988
   * - slice row, 4 x 110.700 + 3 x 11.988
     - 478.764
   * - band needed for the crossing wires
     - 70.2
   * - band as built
     - 73.6
   * - height, slice, band and core insets, snapped up to the row and track grid
     - 250.56
   * - width at 2:1
     - 501.12

The channel is the widest under 12 um that keeps every slice's pins on the top's tracks. The height is set by the slice and the band, not by the slice row, which leaves about 11 um beside the row at each end.

The band is sized for wires, not for its cells. Slices 0 and 1 send their chunks to the output pins in the east half, and slices 2 and 3 take their segments from the input pins in the west half, so 1,024 wires cross between the halves along the band. M4 and M6 give 1/0.048 + 1/0.064 = 36.5 tracks per um of band height, and at 40% of them the 1,024 wires need 70.2 um. A first band of 65 um overflowed at global routing (run record Top placement). The band holds the top's own cells (11,210 um² placed, commit fc0aabc), the two bitmap macros and the schema store, which fill about a third of it.

In the band, the input registers stand over the ``in_*`` pins in the west half, and the output merge and skid over the ``out_*`` pins in the east half. Each segment's distribution register stands under its slice's pin edge. The longest hop is segment 3's, whose row pins lie at about x = 190 to 239 um while slice 3 takes it at about x = 382 to 429 um. The schema store stands against the west edge of the core. The bitmap store's two macros face each other west of slice 0's output corridor, because in that corridor they left 153 gcell edges short of tracks. Their path to the transposer is long as a result, about 250 um. The transposer is left to the placer, because a fence over ``in_data[63:0]`` raised the global routing overflow from about 12,000 to 287,000 tracks. A soft blockage at x = 230 to 270 um keeps the junction of the two streams clear of cells, so that its horizontal tracks stay for the crossing wires (run record Top placement).

Pins
~~~~

Both streams sit on the south edge in the fabric's pin order: the row stream (``in_data[0]`` first, at the west), then ``clk`` and ``rst_n``, then the column stream, 2,168 pins in all. They stand on M5 at 0.192 um (every fourth track) from x = 42.49 to 458.56 um, centred on the edge. Segment s's row bytes then lie at about x = 42.5 + 49.2s to 91.5 + 49.2s um, so each slice's segment enters the band west of or below its slice. The 134 APB and test pins stand on the west edge on M6 at 0.512 um, along the band, APB to the south and test to the north.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a late functional fix can be made in metal only. The spares stand in clusters that the floorplan step places and fixes before global placement, with ``flow/common/spare_cells.tcl``. Every cluster holds the same mix:

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - roles
     - cell
     - use
   * - ``nand2_a``, ``nand2_b``
     - ``NAND2x1_ASAP7_75t_L``
     -
   * - ``nor2_a``, ``nor2_b``
     - ``NOR2x1_ASAP7_75t_L``
     -
   * - ``aoi22``, ``oai22``
     - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     -
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_L``
     - the kit's x2 is smaller than its x1
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - with an inverter, a two-input multiplexer, which the kit lacks
   * - ``inv_a``, ``inv_b``, ``buf``
     - ``INVx2_ASAP7_75t_L``, ``BUFx4_ASAP7_75t_L``
     -
   * - ``nand2_s``, ``nor2_s``, ``inv_s``, ``buf_s``
     - ``NAND2x1``, ``NOR2x1``, ``INVx4`` and ``BUFx4``, SLVT
     - for a fix on a path that has no slack to give
   * - ``flop_a``
     - ``SDFHx1_ASAP7_75t_L``
     - the scan swap's flop for synthesis's ``DFFHQNx1``
   * - ``flop_b``
     - ``SDFHx2_ASAP7_75t_L`` in the slice, ``SDFHx1_ASAP7_75t_L`` in the top
     - the flop of the level's worst paths
   * - ``tie_lo``, ``tie_hi``
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - the cluster's own constants

The drives and Vt follow the worst paths of release 1.0's routed layouts. Their logic cells are mostly x1 and x2, and SLVT on 42 of the slice's 169 cells and 52 of the top's 436. Their flops are ``SDFHx2`` in the slice and ``SDFHx1`` in the top. A cluster therefore has x1 and x2 gates in LVT, with one SLVT copy of the four most used functions. That makes 4 of its 19 cells SLVT (21%), within the 25% of the Vt mix, and its flops are LVT like every flop of the design.

Each spare is named ``spare_cNN_ROLE`` after its cluster ``spare_cNN``. The inputs of the NAND2, AOI22, AO22 and inverter roles are tied to the cluster's net ``spare_cNN_hi``, from its tie-high cell, and all other inputs to ``spare_cNN_lo``. That includes each flop's clock, data, scan input and scan enable, so the spare flops are off the clock tree and off the scan chains. Outputs stay open. The cells and the two tie nets are marked do-not-touch, so repair neither removes nor resizes them, and the grid script connects their supplies with every other cell's.

The clusters stand on a square grid of pitch P over the core. In the top a second grid, offset by half a pitch in both directions, covers the band south of the slices, the top's densest logic. The slice has no offset grid. Release 1.1 (commit a59702e) still has one over the lane crossbars east of the banks, and its 18 clusters there lengthened the slice's routed wires by 3.8% and raised its worst drop from 3.74 to 4.89 mV against a control layout without spares, while the grid alone already reached every register (run record Spare cells). Each grid point takes the nearest spot of two abutting rows that is free of taps, stays out of the blockages and keeps a clearance from the core's edges and the macros. The placer may still put registers just inside a soft blockage, such as the top's junction, so clusters may stand at its edge. A point with no such spot within P/2, one over a macro for example, gets no cluster. The clearance is 2.7 um in the slice and 4.32 um (16 rows) in the top, where it keeps the 15-row pin register strips free and still lets a cluster into the channel between the schema store and the bitmap store, beside the APB registers.

On a square grid of pitch P no point is farther than P/√2 from a grid point, and P/2 where the offset grid is added. The pitch is the widest that keeps every register within about 25 um of a cluster with a flop and puts 1 to 2% of the level's cell area in spares. In the slice, P = 24 um gives 35 clusters, 0.87% of the cell area, so the slice takes P = 22 um (16 um from a grid point). In the top, P = 24 um gives 114 clusters, 2.0% of the cell area, so the top takes P = 30 um (21 um and 15 um).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slice
     - top
   * - pitch
     - 22 um
     - 30 um
   * - clusters, of which on the offset grid
     - 40, none
     - 81, 32
   * - spare cells
     - 760
     - 1,539
   * - spare area
     - 93.9 um²
     - 189.0 um²
   * - share of the cell area after global routing
     - 1.0% of 9,388 um²
     - 1.4% of 13,209 um²
   * - farthest register from a cluster with a flop
     - 16.3 um
     - 21.5 um
   * - utilization with and without the spares
     - 56.2% and 55.7% at the start of placement, 62.6% and 62.1% after global routing
     - 74.2% and 74.1% of the core after global routing, with the slices and memories

The figures come from the floorplan check and the global routing report of release 1.1 as cut again at commit 3a6b91e (run record Spare cells). The release's first cut, commit a59702e, had the slice's earlier plan: a 24 um grid with the offset grid, 53 clusters and 1,007 cells, 1.3% of its cell area, every register within 20.4 um of a flop. The floorplan check in CI (``flow/common/check_floorplan.py``) holds each level to this plan: the mix of every cluster, fixed placement, every input on its own cluster's tie net, open outputs, and the reach from every register. Sign-off's checks need no entry for the spares at either level: the structure check accepts their tied inputs and open outputs, and equivalence and the RTL check pass with them in the netlist. Size figures elsewhere in this document count no spares. The integration notes say how a fix finds and uses them.

Layers
~~~~~~

Slices route signals and supplies on M1 to M6, with supply pins on M6. The top routes signals on M1 to M7 and uses M8 and M9 for power only.

Clocking
--------

``clk`` enters at the middle of the south edge. Its test mux sits at the root, in the band, and the tree climbs from there to the top's registers and to each slice's clock pin on its south edge. Inside a slice the tree is the slice's own. The top's tree must reach each slice's clock pin earlier than its own registers by the slice's insertion delay, which the slice's Liberty view states, or the slice port budgets lose that difference. Registers on port paths must stay close to the mean clock arrival, within the sign-off's port skew bar, because the port budgets count from that mean arrival.

Each input's hold is set by the tree's latency, because the 5% early and late derates on the clock path to its register have no common path to credit at a port. The tree reaches the registers about 600 to 700 ps after ``clk`` at SS, which costs every stream input about 100 ps of hold. A shorter tree, with the mux beside the ``clk`` pin and a fixed branch to the slices, reached them after about 430 ps, but its hold cells along the south edge nearly doubled their power there and took the band's drop on VSS to 11.1 mV, 0.1 mV under the limit, so it was not kept (run record Top IR drop).

``pclk`` has a small tree at the west end. ``scan_clk`` reaches both domains through the roots' muxes. Flops and the clock tree use LVT cells. Clock gates are ``ICGx1_ASAP7_75t_L`` behind a wrapper, with SE tied to ``scan_en``. Near the lane crossbars and the active banks, clock buffers are spread out rather than clustered, because that is where the IR hot spots are expected.

Power grid and IR
-----------------

IR budget
~~~~~~~~~

Static IR drop must be 3% or less per rail at 1.25 times the power-virus power. Drop scales with power, so this is 3% / 1.25 = 2.4% at the workload's own power, which is how sign-off measures it. Sign-off takes power and drop at the typical corner, so the percentages are of its 0.7 V supply: 1.6% is 11.2 mV and 0.8% is 5.6 mV. The drops of the two levels add, so the 2.4% is shared: 0.8% inside a slice, from its M6 pins, and 1.6% for the top, from the bumps to the slices' pins and to the top's cells.

Bumps and top grid
~~~~~~~~~~~~~~~~~~

VDD and VSS bumps share one 50 um grid over the whole top and alternate in a checkerboard, so each rail's bumps are 70.7 um apart on the diagonal. On 501.12 x 250.56 um the grid has 10 columns and 5 rows, centred, 50 bumps in all: 25 VDD and 25 VSS. Each bump lands on the M9 straps under a 16 um pad. M9 and M8 form a dense mesh, tied to M7 straps over the slices and over the band.

Over the slices, the M7 straps are 0.544 um wide and alternate VDD and VSS 5.112 um apart, so each rail has a strap every 10.224 um. That is one twelfth of the slice pitch, so every slice copy sees its landings at the same points: VDD at x = 6.786 + 10.224k um and VSS at x = 1.674 + 10.224k um from the slice's origin. The pitch is taken from the placed slices, and it moves with the slice pitch. A first layout used one sixth of the slice pitch (20.448 um a rail). Halving it took the slice's own drop at the streaming power from 0.715% to 0.597% and the top's global route from 101 to 44 gcell edges over the adjusted capacity (run record Top clock tree and routing).

The pitch also keeps the slice's share. With a landing every 50 um, the design review estimated the drop along the slice's M6 straps between two landings at 0.88% (finding R11), over the slice's whole 0.8%. Drop along a uniformly loaded strap fed at both ends grows with the square of the span, so 10.224 um gives about 0.88% x (10.224 / 50)² = 0.04%. That leaves about 0.76% for the vias, the M5 straps and the M1 and M2 rails. These are estimates, resting on the typical-only SRAM power.

Over the band, M1 and M2 rails follow the rows, M5 straps 0.12 um wide give each rail one every 2.7 um, and M6 straps 0.288 um wide give each rail one every 5.4 um, below the M7 straps. The band's south edge lies 21 um or more from the nearest bump row and holds the stream's pin registers, so its drop is the band's worst. With the M5 straps at 5.4 um a rail, the worst band pin read 12.4 mV on VDD and 11.9 mV on VSS, against 11.2 mV for 1.6%. About 7.0 mV (VDD) and 5.6 mV (VSS) of that lay in the M8 and M9 mesh between the bumps and the pin, which the bump plan sets. Most of the rest lay below M6, in the single-cut via stacks from the M2 rails to M5 and along the rails to them. Halving the M5 pitch doubles those stacks and halves the rails' run, and took the worst band pin to 10.0 mV on VDD and 9.9 mV on VSS (run record Top IR drop).

The slices' share is judged at their landings. Sign-off's grid analysis takes a hardened block's whole current in at the middle of each of its pin shapes, which for a slice is one column of 32 nodes per rail down its centre, so it reads the top's drop there at about 15.3 mV. The slice draws its current along its M6 straps from every landing, so the project's check ``make ir-feed`` draws each landing's share, as the slice's own run draws it, and judges the landings and the band against the top's 1.6%.

Slice grid
~~~~~~~~~~

The slice has M1 and M2 rails, with M5 and M6 straps above them, and its supply pins are its M6 straps. The slice's own IR run is fed at the points where the top's M7 straps cross its M6 straps, at the offsets above, so the drop along M6 between two landings is counted in the slice's share. A change to the slice's width moves the slice pitch and the M7 pitch, and the slice's feed points must then follow.

Power-virus workload
~~~~~~~~~~~~~~~~~~~~

The testbench's workload run draws the most power, in under 50,000 cycles: rows of alternating bits at one row per cycle, every lane busy and both bank sets of every slice busy each cycle. Every non-header word holds L fields that cover all its bytes. Every byte of row r is 0x55 when r[0] XOR r[2] is 0 and 0xAA when it is 1. A plain alternation by row would put 0x55, 0xAA, 0x55, 0xAA in the same positions of every four-row read, and the read register and lane inputs would never toggle. Slice 0's read set idles during its skipped header word, the one exception.

A probe of the workload measures 1.000 bit changes per bit and cycle at slice 1's read register and 0.750 at its input register (run record Workload toggle rates). No polarity rule can make both sides switch on every cycle, because a write side that flips on every row fixes each read position's polarity.

The expected hot spots are the lane crossbars beside the active banks. They are cleared by added straps and vias and by spreading clock buffers, never by lowering the workload's activity. The worst-drop instances are reported before and after each fix, and setup and hold must stay closed in both modes afterward.

Test
----

The design has full scan with clock gating. Each slice has four chains of 2,452 or 2,453 flops, stitched by location in its own flow. The top's own 19,302 scan flops form eight chains of 2,412 or 2,413 (chains 16 and 20 hold 2,412), and the top connects the slices' chains to its ports, 24 chains in all (``scan_in[23:0]`` and ``scan_out[23:0]``). Chains 0 to 15 run through the slices and chains 16 to 23 hold the top's own flops. The chains must be within 10% of one length, and all 24 are within 2% (run records Slice placement and Top placement). The six reset synchronizer flops of the top, which need an asynchronous clear, stay out of the chains, so the top's own logic holds 19,308 flops in all. In test mode the reset synchronizers are bypassed, so ``rst_n`` and ``presetn`` act directly.

Shift is a constraint mode. Capture (``test_mode`` = 1, ``scan_en`` = 0) is not, and in capture both domains run on ``scan_clk`` through separate trees. A capture path between the APB and core domains, which the func mode treats as a bounded crossing, is then a timed path between two trees of unequal insertion delay, and hold is at risk. A project timing script checks capture at both corners, including the crossings. On the placed top with ideal clocks, setup is met with 3.7 ns to spare and the crossings' hold by 35.4 ps at FF (run record Top placement). The two domains' trees must match within that margin, so the script must be run again after the clock tree.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - period at SS
     - 714 ps, uncertainty 20 ps setup and 8 ps hold, OCV 5%
   * - bank read path
     - about 430 ps for the unskew rotation, set mux, wires and the read register's setup
   * - macro inputs
     - 50 ps setup and hold at every corner, with hold delay added at FF
   * - row stream input
     - 374 ps from pin to the first register
   * - column stream output
     - 409 ps from clock to pin
   * - slice ports
     - 400 ps outside for inputs and for outputs, 294 ps inside
   * - APB ports
     - 5 ns outside, on ``apb_clk``
   * - scan ports
     - 3 ns outside, on ``scan_clk`` in shift
   * - IR drop at 1x power
     - slice 0.8%, top 1.6%
   * - Vt
     - LVT for flops and the clock tree, SLVT at most 25% of cells
   * - cells placed
     - slice 52,075, top's own logic 57,974, about 266,000 in all

The bank read path starts from the 714 ps period. Take away 20 ps of uncertainty and 240 ps of derated clock to read data, and 454 ps remain. The 5% late derate on the rest takes about 22 ps, which leaves about 430 ps.

The row stream's inputs arrive 320 ps after the clock, so 714 - 320 - 20 = 374 ps remain from the pin to the first register. The input registers stand over their pins, within the band's depth. The column stream's outputs must be valid 285 ps before the next edge, so 714 - 285 - 20 = 409 ps remain from the clock to the pin. The output skid stands over the ``out_*`` pins.

``out_ready`` is the one stream input that does not end at a plain pin register, because a pin register on it cannot end a beat at the right edge under valid/ready. It goes from its pin to the enables of the output register's clock gates and to two control flops, within the same 374 ps. The two-entry skid remains, so the merge sees only registered state.

Every slice port is registered on both sides, so each path across the boundary runs from a register in one level to a register in the other, and its 694 ps (period less uncertainty) are shared between them. Inside the slice a port register stands next to its pin, so it needs only clock to output or setup and a short wire. Outside, the top's wire to the far register can run most of a 250 um hop. The outside therefore takes 400 ps for inputs and for outputs, and the inside keeps 294 ps. Both count from the mean clock arrival at the registers, and the flat timing script checks that the two levels' shares add up.
