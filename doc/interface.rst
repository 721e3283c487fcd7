SCUPPER-CTU interface
=====================

SCUPPER-CTU turns blocks of 128 fixed-length rows into dense column chunks and null bitmaps (forward mode), and turns them back into rows (reverse mode). This page gives everything that you can see at the ports and registers of the top (``scupper_ctu``) and of the slice partition (``ctu_slice``), with the outcome wherever two requests meet on one resource. The lane count L is 3. Software reads it from the ``ID`` register.

Conventions
-----------

Every stream uses valid/ready handshaking. A transfer (a beat) happens at a rising edge of ``clk`` where both valid and ready are high. A sender keeps a beat stable until it is taken. The block may lower ``in_ready`` in any cycle.

Byte b of a 1,024-bit bus is bits 8b+7 to 8b. Byte b of a 256-bit slot s is bits 256s+8b+7 to 256s+8b. Bit 0 of every field is its least significant bit.

A row has 128 bytes. Row byte i is ``in_data`` byte i (forward) or ``out_data`` byte i (reverse). Segment s is row bytes 32s to 32s+31 and belongs to slice s. Word c of segment s is row bytes 32s+8c to 32s+8c+7. Row bytes 0 to 7 form the null header: bit j of this 64-bit word is the null flag of column j (1 means null).

A block is exactly 128 rows, numbered 0 to 127 in arrival order. Blocks are counted from 0 after each core reset and after each commit, and the block parity is the count's least significant bit.

Ports of ``scupper_ctu``
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.4 GHz
   * - ``rst_n``
     - in
     -
     - core reset, active low, asynchronous assertion
   * - ``in_valid``
     - in
     - ``clk``
     - row stream beat valid
   * - ``in_ready``
     - out
     - ``clk``
     - row stream ready
   * - ``in_last``
     - in
     - ``clk``
     - forward: marks row 127 of a block; reverse: marks the beat that closes a block
   * - ``in_data[1023:0]``
     - in
     - ``clk``
     - forward: one row; reverse: four 256-bit slots
   * - ``in_slot_valid[3:0]``
     - in
     - ``clk``
     - reverse: slot s holds a chunk or bitmap beat; ignored in forward mode
   * - ``in_tag[51:0]``
     - in
     - ``clk``
     - reverse: the 13-bit tag of slot s in bits 13s+12 to 13s; ignored in forward mode
   * - ``out_valid``
     - out
     - ``clk``
     - column stream beat valid
   * - ``out_ready``
     - in
     - ``clk``
     - column stream ready
   * - ``out_last``
     - out
     - ``clk``
     - forward: end of a block's output; reverse: marks row 127 of a block
   * - ``out_data[1023:0]``
     - out
     - ``clk``
     - forward: four 256-bit slots; reverse: one row
   * - ``out_slot_valid[3:0]``
     - out
     - ``clk``
     - slot s of this beat holds a chunk or a bitmap beat (forward); all ones on a row (reverse)
   * - ``out_tag[51:0]``
     - out
     - ``clk``
     - the 13-bit tag of slot s in bits 13s+12 to 13s
   * - ``pclk``
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     -
     - APB reset, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - ``pclk``
     - APB controls
   * - ``apb_paddr[11:0]``
     - in
     - ``pclk``
     - byte address; bits 1 and 0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - ``pclk``
     - read data, zero when ``apb_pslverr`` is high. Between accesses, while ``apb_psel`` is low, it keeps the value that it had when the last access ended
   * - ``apb_pready``
     - out
     - ``pclk``
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - ``pclk``
     - the access failed and had no effect, except for a schema write cut off by a core reset (see Resets)
   * - ``scan_clk``
     - in
     -
     - scan clock, 100 MHz; in test mode it clocks every flip-flop
   * - ``test_mode``
     - in
     -
     - 1 selects ``scan_clk`` for both domains and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - ``scan_clk``
     - 1 shifts the scan chains
   * - ``scan_in[23:0]``
     - in
     - ``scan_clk``
     - chain inputs. Chains 0 to 15 run through the slices (slice s has chains 4s to 4s+3), and chains 16 to 23 hold the top's own flip-flops
   * - ``scan_out[23:0]``
     - out
     - ``scan_clk``
     - chain outputs, held low while ``test_mode`` is 0

The row stream pins sit on the south edge from west to east in this order: ``in_data[0]`` to ``in_data[1023]``, ``in_slot_valid``, ``in_tag``, ``in_last``, ``in_valid``, ``in_ready``, then ``clk`` and ``rst_n``, then the column stream in the same order (``out_data``, ``out_slot_valid``, ``out_tag``, ``out_last``, ``out_valid``, ``out_ready``). APB and test pins are on the west edge.

Forward mode
------------

Rows
~~~~

Each beat with ``in_valid`` high and ``in_ready`` high carries one row. ``in_slot_valid`` and ``in_tag`` are ignored. Rows fill blocks of 128 in order. ``in_last`` must be high on row 127 and low on every other row. A mismatch sets ``STATUS.framing_error``, and the row still counts as the next row of the block, so the block still ends after row 127.

Fields and chunks
~~~~~~~~~~~~~~~~~

The active schema gives each word of each segment up to eight field entries (slots 0 to 7). An entry has a valid bit, a column number (0 to 63) and a byte mask over the word's eight bytes. The field's width w is the number of bytes in its mask (1 to 8), and its bytes are taken in ascending byte order. A column's data for a block is the concatenation over rows 0 to 127 of each row's field bytes, 128w bytes in all. Chunk i of the column is bytes 32i to 32i+31 of that data, so a column has 4w chunks, numbered 0 to 4w-1. Slice s sends the chunks of its fields in slot s.

Give every valid entry of a bank its own column number, and keep the byte masks of one word's entries apart. The output for a schema that breaks either rule is undefined in both modes.

Word 0 of segment 0 is the null header. It never carries fields, and its schema entries have another use (see the schema store).

Null bitmaps
~~~~~~~~~~~~

A column is nullable when its bit in the active nullable mask is set. The bitmap of a nullable column for a block has bit r equal to the null flag of column j in row r. Bitmaps are sent in ascending column order, two to a bitmap beat: the lower 128 bits of the slot hold the first bitmap and the upper 128 bits the next nullable column's bitmap, or zero when there is none. Bitmap beats always use slot 0.

Output beats
~~~~~~~~~~~~

A beat can carry up to four items, one in each slot with ``out_slot_valid[s]`` high, and every beat carries at least one item or ``out_last``. Items of one source leave in order: slice s's chunks in slot s, and bitmap beats in slot 0. Within a slice, the chunks of a block leave pass by pass, and within a pass in the order of the reads that complete them. Chunks that one read completes may leave in either order. This is not column order, so use the tag to place them. A bitmap beat takes slot 0 ahead of slice 0's next chunk.

``out_last`` ends a block's output. Exactly one beat carries it for each block, in block order. It comes on the beat after the one that carries the block's last chunk or bitmap beat, and that beat may have no slot valid. A block with no fields and no nullable column still gets its ``out_last``. No item of block k+2 leaves on or before the beat that carries the ``out_last`` of block k, so the parity in the tag always tells the block apart.

Tags
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - tag bits 12 to 0
   * - column chunk
     - {0, block parity, column[5:0], chunk[4:0]}
   * - bitmap beat
     - {1, block parity, 4'b0000, upper_valid, column[5:0]}
   * - row (reverse output)
     - {0, block parity, 4'b0000, row[6:0]}

In a bitmap beat, ``column`` is the column of the lower bitmap and ``upper_valid`` is 1 when the upper 128 bits hold a bitmap. The upper bitmap belongs to the next nullable column above it. Tags of slots whose ``out_slot_valid`` bit is low are zero.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

A slice reads each word that has fields once for every L of its entries: 32 cycles for each such pass. While no word holds more than L fields, the block takes one row per cycle, with ``out_ready`` high. Each further pass over a word adds 32 cycles per block, which shows as ``in_ready`` low. A block's first column chunk leaves at most 24 cycles after its row 127 is taken, while ``out_ready`` stays high from that row on, whatever it was before.

Reverse mode
------------

Input beats
~~~~~~~~~~~

A reverse block is a forward block's output brought back in a fixed order. Each beat can carry one item in each slot with ``in_slot_valid[s]`` high, in the forward format and with the forward tags. For block k, in order:

1. Slot 0 carries the block's bitmap beats first, in ascending column order as in forward mode (ceil(n/2) beats for n nullable columns).
2. Then each slot s carries slice s's chunks, ordered by pass first and then by the first row that each chunk covers, ties in field-table order. The passes of a slice go in word order, and within a word each pass serves the next L valid entries in slot order. Chunk i of a column of width w covers first row floor(32i/w).

Slots are independent of one another within a block, but the input is block-aligned: no slot carries an item of block k+1 until every slot has carried all of block k. ``in_last`` must be high on the beat that completes the block (the beat after which every slot has all its items) and low on every other beat. A beat with ``in_valid`` high and no slot valid is taken and ignored, except for its ``in_last``. A block with no items at all (no fields and no nullable column) therefore closes on a beat with ``in_last`` high. In a block that has items, the ``in_last`` of such a beat only sets ``STATUS.protocol_error``.

A beat that breaks these rules sets ``STATUS.protocol_error``. Its data is still taken in arrival order, because each slot counts its own items. The n-th item of a slot in a block is used as the n-th expected item, whatever its tag. A slot that has carried all its items of block k may run one block ahead. Its next items are used as items of block k+1 and set the flag, until every slot has finished block k. An item two blocks ahead is dropped and sets the flag, and so is an item in a slot that has no items in the block. A slice checks a chunk's tag when it hands the chunk to a lane, which can be long after the beat while ``out_ready`` is low. The flag is therefore complete for a block once the block's first row has left. Check it then for each block that matters.

Rows out
~~~~~~~~

Each output beat is one row, with ``out_slot_valid`` all ones, ``out_last`` high on row 127, and ``out_tag`` of every slot as in the tag table. Row bytes that no field of the active schema covers are zero. In the header, the bit of a nullable column is its bitmap bit, and every other bit is zero.

No rate is specified for reverse output. While ``out_ready`` is high, the rows of blocks whose items are all in leave at about 95% of one row per cycle. The sustained rate is lower, because it is set by how fast the input takes the items, as the specification explains under Throughput and latency.

Registers
---------

Registers are 32 bits wide. Bits that the table does not name read 0, and writes to them are ignored. An access to an address outside this table ends with ``apb_pslverr`` and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 64

   * - offset
     - name
     - access
     - function
   * - 0x000
     - ``ID``
     - R
     - bits 31 to 8: 0x5CC7A0; bits 3 to 0: L. A write is ignored and ends without ``apb_pslverr``
   * - 0x004
     - ``CONFIG``
     - RW
     - bit 0: mode (0 forward, 1 reverse); bit 1: schema bank. Staged: takes effect at the next commit
   * - 0x008
     - ``COMMIT``
     - W
     - writing 1 to bit 0 starts a commit of ``CONFIG`` and of the named schema bank; reads return 0
   * - 0x00C
     - ``STATUS``
     - R, W1C
     - bit 0: configured, set when a commit completes and cleared only by a core reset; bit 1: commit busy; bit 2: active mode; bit 3: active bank; bit 4: idle, 1 after a core reset and while no taken row or beat still has output to leave, but 0 for one ``clk`` cycle after every edge that takes a row or beat, even one that leaves nothing; bit 8: framing error; bit 9: protocol error. Writing 1 to bit 8 or 9 clears it
   * - 0x800 to 0xFFF
     - ``SCHEMA``
     - RW
     - the schema store: entry e at 0x800 + 8e (bits 31 to 0) and 0x804 + 8e (bits 63 to 32)

``ID`` and ``CONFIG`` live in the APB domain and answer without wait states. The one exception follows an APB reset. The APB registers leave reset at the second rising ``pclk`` edge after ``presetn`` rises, so an access whose setup phase ends at that edge takes one wait state. ``COMMIT``, ``STATUS`` and ``SCHEMA`` live in the core domain. Each such access crosses to the core and back through a request/acknowledge handshake, so it takes wait states (a few ``pclk`` cycles, longer while a commit loads the tables). While the APB side sees the core in reset (see Resets), every access to them ends with ``apb_pslverr``.

Schema store
~~~~~~~~~~~~

The schema store holds 256 entries of 64 bits, in two banks so that you can write one while the other is active. Entry e has bank e[7], slice e[6:5], word e[4:3] and slot e[2:0]. A field entry holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7 to 0
     - byte mask (bit b selects byte b of the word)
   * - 13 to 8
     - column
   * - 15
     - valid
   * - 63 to 16 and 14
     - reserved, stored and read back, no effect

The entries of slice 0, word 0 carry no fields. Slot 0 there holds the bank's 64-bit nullable mask (bit j set: column j is nullable), and slots 1 to 7 are free for software. An entry with valid set and a zero mask is treated as invalid.

A 64-bit entry is written in two halves. A write to the lower half (0x800 + 8e) only stores the data in a holding register of the APB domain. A write to the upper half (0x804 + 8e) writes the whole entry, with the holding register as its lower half. So write the lower half first. A read of either half reads the entry from the store. The store is not cleared by any reset. Its contents after power-up are unknown, so write every entry of a bank before you commit it.

Commit
~~~~~~

A commit makes ``CONFIG`` and the named bank active. It takes ``CONFIG`` as it stands when ``COMMIT`` is written. Write ``COMMIT``. The access ends once the core has taken the request, and ``STATUS.commit_busy`` is then set. The core then:

1. stops taking rows or beats at the next block boundary (``in_ready`` low),
2. lets every earlier block's chunks, bitmaps or rows leave,
3. copies the bank's entries into the slices' field tables and the nullable mask into the null path, and sets the mode,
4. clears ``commit_busy``, sets ``configured`` and raises ``in_ready`` again.

The next row or beat taken is row 0 of block 0 under the new schema and mode. Step 2 waits for ``out_ready``. A ``COMMIT`` written while a commit is busy is ignored and ends without ``apb_pslverr``. After a core reset, ``in_ready`` stays low until the first commit has completed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - resource
     - outcome
   * - output slot 0
     - A ready bitmap beat goes ahead of slice 0's chunk. Slice 0's chunks wait in its queue.
   * - schema store
     - The commit's loader goes first. An APB access that arrives during a load waits until the load ends, then completes.
   * - schema entry halves
     - Only the upper-half write touches the store, and it writes both halves at once, so a load never sees half an entry.
   * - banks
     - A row of block k+2 is written to a bank set only after block k's last pass has read that row, or at once where block k has no pass. ``in_ready`` falls while the slice's input buffer waits. No bank is read and written at one address in one cycle.
   * - last row of a block
     - Row 127 of block k+1 is taken only once every slice reports that its read of block k has eight or fewer reads left or has ended. The report carries the parity of the block that it describes.
   * - bitmap store
     - Row 0 (forward) or the first beat (reverse) of a block waits while the bitmaps of the earlier block of the same parity are still in the store.
   * - blocks waiting for ``out_last``
     - Row 0 (forward) or the first beat (reverse) of a block is taken only while at most eight (forward) or nine (reverse) earlier blocks have not had their ``out_last``. Steady traffic never meets this hold.
   * - ``STATUS`` error bits
     - When a new error arrives in the same cycle as a write of 1 to its bit, the error wins and the bit stays set.
   * - commit or mode change during traffic
     - Takes effect at the next block boundary after the earlier blocks have left, as under Commit.
   * - tags
     - As in the tag table, in both modes; in reverse the tags are checked, not used for routing.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a two-flip-flop synchronizer in their own domain. The APB side takes ``rst_n`` through a two-flip-flop synchronizer on ``pclk`` as well. ``in_ready`` and ``out_valid`` go low as soon as ``rst_n`` falls, and ``apb_pready`` as soon as ``presetn`` falls, so no port accepts or offers a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - reset
     - clears
     - leaves
   * - ``rst_n`` alone
     - the datapath, the slices, the null path, the errors, the active configuration (``configured`` is 0); blocks in flight are lost
     - the schema store contents; the APB registers; an APB access to a core register ends as described below
   * - ``presetn`` alone
     - ``CONFIG``, the holding register, the APB side of the handshake; an access in progress is abandoned
     - the core's active configuration and traffic; a request that the core has not yet served is dropped

The APB side sees a fall or a rise of ``rst_n`` at the third rising ``pclk`` edge after it, or at the fourth where ``rst_n`` changes within a setup time of an edge. An access to ``COMMIT``, ``STATUS`` or ``SCHEMA`` whose ``apb_pready`` rises before the APB side sees the fall completes as served. Such an access still waiting at that edge ends there with ``apb_pslverr``, and so does one whose setup phase ends from that edge up to and including the second rising ``pclk`` edge after ``rst_n`` rises (the third where ``rst_n`` rises within a setup time of an edge). One race remains with ``presetn``. A request that the core serves in the 3 ``clk`` cycles before it sees ``req`` fall still takes effect, although the APB access was abandoned. If an APB reset cut off a write, read the schema entry back, or read ``STATUS.commit_busy`` after a cut-off commit, before you rely on it.

A core reset has a race of its own. An upper-half ``SCHEMA`` write that the core has already stored still ends with ``apb_pslverr`` when the APB side sees the fall of ``rst_n`` before the acknowledge. If a core reset cut off a write, read the schema entry back before you rely on it.

Hold ``rst_n`` low for at least 8 ``clk`` cycles and 3 ``pclk`` cycles, and ``presetn`` low for at least 3 ``pclk`` cycles and 8 ``clk`` cycles, with both clocks running. These figures include margin over what the design needs, which the specification derives.

Ports of ``ctu_slice``
----------------------

The slice is placed four times (``u_slice0`` to ``u_slice3``). Every port is registered on both sides. Its pins lie on its south edge.

.. list-table::
   :header-rows: 1
   :widths: 25 8 67

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - core clock (``scan_clk`` in test mode)
   * - ``rst_n``
     - in
     - synchronized core reset, registered inside
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - four scan chains
   * - ``in_valid``, ``in_last``, ``in_data[255:0]``, ``in_tag[12:0]``
     - in
     - forward: the row segment, ``in_last`` on row 127; reverse: a chunk and its tag, ``in_last`` on the slot's last chunk of the block
   * - ``in_credit``
     - out
     - one pulse for each input entry freed (12 entries)
   * - ``out_valid``, ``out_last``, ``out_data[255:0]``, ``out_tag[12:0]``
     - out
     - forward: a chunk, ``out_last`` on the slice's last chunk of a block; reverse: a row segment, ``out_last`` on row 127
   * - ``out_credit``
     - in
     - one pulse for each receive queue entry freed at the top (8 entries)
   * - ``cfg_mode``, ``cfg_enable``
     - in
     - mode; the slice takes input only while enabled
   * - ``cfg_load_valid``, ``cfg_load_address[4:0]``, ``cfg_load_data[14:0]``
     - in
     - field table write: word in address bits 4 to 3, slot in bits 2 to 0; data is {valid, column[5:0], mask[7:0]}
   * - ``stat_idle``, ``stat_error``
     - out
     - no block in the slice; reverse chunk order error seen (a pulse)
   * - ``stat_release``, ``stat_release_parity``
     - out
     - the read of the block of this parity has eight or fewer reads left, or has ended
