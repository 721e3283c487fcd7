SCUPPER-CTU specification
=========================

SCUPPER-CTU is the row-to-column transposer of an analytics query accelerator. It takes fixed-length rows of up to 128 bytes on a 1,024-bit valid/ready stream, one row per cycle, in blocks of exactly 128 rows. It returns dense 32-byte column chunks and 128-bit null bitmaps, tagged, on a 1,024-bit output stream. In reverse mode it turns chunks and bitmaps back into rows through the same memories. The block is built in ASAP7 and runs at 1.4 GHz (714 ps) at SS, 0.63 V, 100 C, with hold met at FF. It holds about 255,000 cells and 35 SRAM macros as placed, and eight copies sit on the chip, two per HBM3 stack.

Everything that you can see at the ports and registers is given in the SCUPPER-CTU interface, which wins where this page differs from it. This page explains how the design meets that interface: its units, memories, clocks, partitions, floorplan, power grid and budgets. The sizes below are planned figures. Where a figure will come from a run, the page says so, and the table of runs records the figure and the run that made it.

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

The row stream carries chunks and bitmap beats in four slots, in the order that the interface fixes. Slot s feeds slice s, whose lanes scatter the chunk bytes back into merged words through the same crossbar, and whose banks hold the block until its rows are read out in order. The bitmaps go through the transposer the other way and become the header bits. The lanes of one pass write merged words in lockstep, and each lane holds at most two chunks (its 64-byte window), so the slot order is by pass first, then by the first row that a chunk covers, ties in field-table order. On read-out, row bytes and header bits that the active schema does not map are forced to zero.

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

The lane count L is the sizing parameter. It is 3 and may be set from 1 to 4 after trial synthesis, to bring each slice nearest 56,000 cells. Software reads it from the ``ID`` register.

Throughput and latency
----------------------

Writing a block takes 128 cycles. Reading it takes 32 cycles per pass, so at most 128 cycles while no word holds more than L fields, and the block then streams at one row per cycle. Each extra pass adds 32 cycles per block, which shows as ``in_ready`` low.

A block's read starts once its last row is written and the previous block's read has ended. The top holds row 127 of block k+1 until every slice reports that its read of block k has eight or fewer reads left, or has ended. The report is a registered flag from the slice's count of reads left, and it carries the parity of the block that it describes. Eight reads cover the flag's path to ``in_ready`` (a register in the slice, one in the top and the ``in_ready`` register) and the last row's path to the banks (input register, distribution, slice input register, bank write). A release that waited for idle read engines would add about seven cycles to every block.

The prediction can be wrong when ``out_ready`` stalls a read after the release. The row-progress interlock then guards the banks: a row of block k+2 is written to a set only after block k's last pass over that set has read the row, or at once where block k has no pass over it (a slice whose words carry no fields releases its set as its last row is written). No bank is read and written at one address in one cycle. The bitmap store has a similar guard, an occupancy flag for each block parity, which holds row 0 (forward) or the first beat (reverse) while the earlier block of that parity still has bitmaps in the store. Steady traffic never meets this hold, because a block's bitmaps leave within about 70 cycles of its end.

The output stream carries four 256-bit slots a beat. Slices 1 to 3 can fill their slot completely (four words of 32 chunks each). Slice 0 skips its header word and sends at most 96 chunks, and bitmap beats take slot 0 ahead of it, so its read is stretched to at most 128 cycles (96 chunks and 32 bitmap beats). The nullable mask may name columns that have no field, so all 64 columns can be nullable, and slot 0 is then exactly full. At most 15 words carry fields (120 bytes of each row), and one pass per word allows 15L fields, 45 at L = 3.

A block's first column chunk must leave at most 24 cycles after its row 127 is taken, while ``out_ready`` is high. The forward path is budgeted below.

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

This leaves 7 cycles of margin. Because the release comes at eight reads left, the new read can start up to a cycle after the last row's write, and the margin absorbs that.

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

The core's reset is seen in the APB domain through a synchronizer that the raw ``rst_n`` clears at once. The crossings between the domains use a four-phase request/acknowledge handshake. Each side leaves reset waiting for the other side's signal to be low before it starts or accepts a request, and the core drops a request whose ``req`` falls before it is served.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n`` alone
     - Clears the datapath, the slices, the null path, the error flags and the active configuration, so ``configured`` reads 0 and blocks in flight are lost. ``in_ready`` and ``out_valid`` fall at once, and ``in_ready`` stays low after the release until a commit completes. The schema store and the APB registers keep their contents. The APB side sees the core in reset at once, ends an access to ``COMMIT``, ``STATUS`` or ``SCHEMA`` with ``apb_pslverr`` and lowers its request.
   * - ``presetn`` alone
     - Clears ``CONFIG``, the schema holding register and the APB side of the handshake, and abandons an access in progress. ``apb_pready`` falls at once. The core keeps its active configuration and its traffic, and drops a request that it has not yet served.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

You must hold ``rst_n`` low for at least 8 ``clk`` cycles and 3 ``pclk`` cycles, and ``presetn`` low for at least 3 ``pclk`` cycles and 8 ``clk`` cycles, with both clocks running. Each reset must outlast the longest chain of registers that it clears in its own domain, and also the handshake with the other domain, whose side must have seen the reset and lowered its signal before the reset ends. Otherwise a side that leaves reset could read a stale level through its synchronizer, which the synchronizer's own reset value would hide.

The core reset's chains are as follows.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - chain of ``rst_n``
     - length
   * - asynchronous assertion to the first ``clk`` edge, at which the top's registers clear
     - 1 ``clk``
   * - registered reset into each slice (a register in the top and the slice's input register)
     - 2 ``clk``
   * - slice port registers and the top's receive registers, which still carry values from before the slice cleared
     - 2 ``clk``
   * - the top's credit counters and queues, which take the last of those values and must clear it
     - 1 ``clk``
   * - total in the core domain
     - 6 ``clk``
   * - APB side: first ``pclk`` edge, at which it ends its access and lowers ``req``
     - 1 ``pclk``
   * - the low ``req`` through the core's two-flop synchronizer, with one edge for a metastable sample
     - 3 ``clk``

The specified 8 ``clk`` cycles leave two cycles in hand on the core chain. At 1.4 GHz and 100 MHz the handshake chain is about 12 ns, which 3 ``pclk`` cycles (30 ns) cover. The APB side also sees ``ack`` fall, through its own synchronizer, before its view of the core leaves reset, because that view is released two ``pclk`` edges after ``rst_n`` rises.

The APB reset's chains are as follows.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - chain of ``presetn``
     - length
   * - asynchronous assertion to the first ``pclk`` edge, at which the APB registers clear and ``req`` falls
     - 1 ``pclk``
   * - the low ``req`` through the core's synchronizer, with one edge for a metastable sample
     - 3 ``clk``
   * - the core drops an unserved request or lowers ``ack``
     - 1 ``clk``
   * - the low ``ack`` through the APB side's two-flop synchronizer
     - 2 ``pclk``

The chain is 3 ``pclk`` cycles and 4 ``clk`` cycles long. The APB side's own release takes a further two ``pclk`` edges after ``presetn`` rises, so 3 ``pclk`` cycles cover the chain with more than one ``pclk`` cycle in hand at the nominal clocks. The 8 ``clk`` cycles matter only where ``clk`` runs slower than specified, and they cover the core's part of the chain twice.

Levels and partitions
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 20 20

   * - level
     - module
     - instances
     - cells (planned)
     - sign-off configuration
   * - slice
     - ``ctu_slice``
     - ``u_slice0`` to ``u_slice3`` in the top
     - 56,000 each
     - ``ctu_slice``
   * - top
     - ``scupper_ctu``
     - one
     - 30,000 own logic
     - ``scupper_ctu``

The slice is hardened once and placed four times, with no parameter override. It is tested where it stands, by the top's testbench. Its power and IR are taken from ``u_slice1``, because slice 0 skips its header word and idles a quarter of its read cycles, so it would understate the busiest copy.

Every port of the slice is registered on both sides, so no combinational path crosses the boundary. Flow control between the slices and the top uses credits. Because the hierarchy is signed off level by level, a project script times it flat (see Test).

Floorplan
---------

Slice
~~~~~

The slice's outline is set by 56% utilization at the start of placement, counting standard cells, taps and macros over the core area.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area (um²)
   * - standard cells, 56,000 at about 0.125 um² (planned)
     - 7,000
   * - tap and end-cap cells, about 5,500 at 0.0146 um² (estimate)
     - 80
   * - eight banks, 8.36 x 33.6 um each
     - 2,247
   * - total
     - 9,327
   * - core at 56%
     - 16,655

The core is 106 x 157 um (16,642 um²) and the outline 108 x 159 um, with 1 um around the core for the pins. The 108 um width is chosen so that the slice step in the top is 120 um (see Top). The height takes a bank stack (4 x 33.6 = 134.4 um) with 22.6 um to spare for the pin registers along the south edge. The cell count is the planned figure and will be replaced by the synthesized count, which resizes the core at the same utilization.

The eight banks stand in two stacks of four. Set A is against the west edge, mirrored so that its pins face east. Set B faces it across a channel of about 20 um that holds the write skew, the read unskew and the read register, which keeps the bank read path short. The lanes and the output queue fill the east part, and the port registers sit along the south edge. Macros use R0 and MY only.

The slice has 582 pins, all on its south edge, facing the band. They stand on M5 at 0.144 um (every third track), which takes about 84 um of the 108 um edge.

Top
~~~

The top is a 2:1 rectangle. The four slices stand in one row along the north part, ``u_slice0`` at the west, with 12 um channels between them. A band along the south edge holds the top's own logic and the wires between the stream pins and the slices.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - um
   * - four slices and three 12 um channels (4 x 108 + 3 x 12)
     - 468
   * - margin at the west and east ends
     - 2 + 2
   * - width
     - 472
   * - height at 2:1
     - 236
   * - slice outline and 2 um north margin
     - 161
   * - south band
     - 75

The band holds about 5,000 um² of cells and macros (30,000 cells at 0.125 um², the two bitmap macros and the schema store), which is under a fifth of its area. It is sized for wires. Slices 0 and 1 send their chunks to the output pins in the east half, and slices 2 and 3 take their segments from the input pins in the west half, so about 1,090 wires run along the band. The band gives about 1,560 tracks on M4 and 1,170 on M6, so that traffic takes about 40% of them. A one-cycle hop covers at most about 250 um. The longest route is segment 3, whose pins lie at about x = 175 to 224 um while slice 3's pins lie at about x = 375 to 460 um, so it has its own distribution register between the two.

In the band, the input registers stand over the ``in_*`` pins in the west half, and the output merge and skid over the ``out_*`` pins in the east half. The transposer sits near ``in_data[63:0]``, the bitmap store between it and slot 0's output pins, and the schema store, APB and test control at the west end.

Pins
~~~~

Both streams sit on the south edge in the fabric's pin order: the row stream (``in_data[0]`` first, at the west), then ``clk`` and ``rst_n``, then the column stream, 2,168 pins in all. They stand on M5 at 0.192 um (every fourth track), which takes 416 um of the 472 um edge, centred, with 28 um free at each end. Segment s's row bytes then lie at about x = 28 + 49s um, so each slice's segment enters the band west of or below its slice. APB and test pins are on the west edge, APB to the south and test to the north.

Layers
~~~~~~

Slices route signals and supplies on M1 to M6, with supply pins on M6. The top routes signals on M1 to M7 and uses M8 and M9 for power only.

Clocking
--------

``clk`` enters at the middle of the south edge. Its test mux sits at the root, in the band, and the tree climbs from there to the top's registers and to each slice's clock pin on its south edge. Inside a slice the tree is the slice's own. The top's tree must reach each slice's clock pin earlier than its own registers by the slice's insertion delay, which the slice's Liberty view states, or the slice port budgets lose that difference. Registers on port paths must stay close to the mean clock arrival, within the sign-off's port skew bar, because the port budgets count from that mean arrival.

``pclk`` has a small tree at the west end. ``scan_clk`` reaches both domains through the roots' muxes. Flops and the clock tree use LVT cells. Clock gates are ``ICGx1_ASAP7_75t_L`` behind a wrapper, with SE tied to ``scan_en``. Near the lane crossbars and the active banks, clock buffers are spread out rather than clustered, because that is where the IR hot spots are expected.

Power grid and IR
-----------------

IR budget
~~~~~~~~~

Static IR drop must be 3% or less per rail at 1.25 times the power-virus power. Drop scales with power, so this is 3% / 1.25 = 2.4% at the workload's own power, which is how sign-off measures it. The drops of the two levels add, so the 2.4% is shared: 0.8% inside a slice, from its M6 pins, and 1.6% for the top, from the bumps to the slices' pins and to the top's cells.

Bumps and top grid
~~~~~~~~~~~~~~~~~~

VDD and VSS bumps share one 50 um grid over the whole top and alternate in a checkerboard, so each rail's bumps are 70.7 um apart on the diagonal. On 472 x 236 um the grid has 9 columns and 5 rows (36 um and 18 um from the edges), 45 bumps in all: 23 of one rail and 22 of the other. Each bump lands on the M9 straps under a 16 um pad. M9 and M8 form a dense mesh, tied to M7 straps over the slices and over the band.

Over the slices, the M7 straps alternate VDD and VSS at 20 um, so each rail has a strap every 40 um, as a starting figure. This pitch follows from the slice's share. With a landing every 50 um, the design review estimated the drop along the slice's M6 straps between two landings alone at 0.88% (finding R11), over the slice's whole 0.8%. Drop along a uniformly loaded strap fed at both ends grows with the square of the span, so 40 um gives about 0.56%, which leaves about 0.24% for the vias and the M1 and M2 rails. These are estimates, resting on the typical-only SRAM power. The slice step of 120 um is three rail periods, so one uniform M7 pattern lands at the same points on every slice.

Slice grid
~~~~~~~~~~

The slice has M1 and M2 rails, with M5 and M6 straps above them, and its supply pins are its M6 straps. The slice's own IR run is fed at exactly the points where the top's M7 straps cross its M6 straps, so the drop along M6 between two landings is counted in the slice's share. Any change to the top's M7 pitch must be made in both places.

Power-virus workload
~~~~~~~~~~~~~~~~~~~~

The testbench's workload run draws the most power, in under 50,000 cycles: rows of alternating bits at one row per cycle, every lane busy and both bank sets of every slice busy each cycle. Every non-header word holds L fields that cover all its bytes. Every byte of row r is 0x55 when r[0] XOR r[2] is 0 and 0xAA when it is 1. A plain alternation by row would put 0x55, 0xAA, 0x55, 0xAA in the same positions of every four-row read, and the read register and lane inputs would never toggle. Slice 0's read set idles during its skipped header word, the one exception.

The expected hot spots are the lane crossbars beside the active banks. They are cleared by added straps and vias and by spreading clock buffers, never by lowering the workload's activity. The worst-drop instances are reported before and after each fix, and setup and hold must stay closed in both modes afterward.

Test
----

The design has full scan with clock gating. Each slice has four chains, stitched by location in its own flow. The top adds four chains for its own flops and connects the slices' chains to its ports, 20 chains in all, each within 10% of one length. Reset synchronizer flops, which need an asynchronous clear, stay out of the chains. In test mode the reset synchronizers are bypassed, so ``rst_n`` and ``presetn`` act directly.

Shift is a constraint mode. Capture (``test_mode`` = 1, ``scan_en`` = 0) is not, and in capture both domains run on ``scan_clk`` through separate trees. A capture path between the APB and core domains, which the func mode treats as a bounded crossing, is then a timed path between two trees of unequal insertion delay, and hold is at risk. A project timing script checks capture at both corners, including the crossings. That script is not built yet.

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
   * - cells
     - slice 56,000, top 30,000, about 255,000 in all

The bank read path starts from the 714 ps period. Take away 20 ps of uncertainty and 240 ps of derated clock to read data, and 454 ps remain. The 5% late derate on the rest takes about 22 ps, which leaves about 430 ps.

The row stream's inputs arrive 320 ps after the clock, so 714 - 320 - 20 = 374 ps remain from the pin to the first register. The input registers stand over their pins, within the band's depth. The column stream's outputs must be valid 285 ps before the next edge, so 714 - 285 - 20 = 409 ps remain from the clock to the pin. The output skid stands over the ``out_*`` pins.

Every slice port is registered on both sides, so each path across the boundary runs from a register in one level to a register in the other, and its 694 ps (period less uncertainty) are shared between them. Inside the slice a port register stands next to its pin, so it needs only clock to output or setup and a short wire. Outside, the top's wire to the far register can run most of a 250 um hop. The outside therefore takes 400 ps for inputs and for outputs, and the inside keeps 294 ps. Both count from the mean clock arrival at the registers, and the flat timing script checks that the two levels' shares add up.
