SCUPPER-CTU integration notes
=============================

SCUPPER-CTU is delivered as one hard block, ``scupper_ctu``, for chip integration. It contains its four slices (``u_slice0`` to ``u_slice3``, module ``ctu_slice``), which are hardened once and placed as macros inside the top, so you handle only the top. Eight copies sit on the chip, two per HBM3 stack. The block's behaviour at its ports and registers is given in the SCUPPER-CTU interface, and its internals in the SCUPPER-CTU specification.

Outline and layers
------------------

The outline is 501.12 x 250.56 um, with the long edges north and south (run record Top placement). It follows from the slices' outline, which is derived from their synthesized area, so the LEF view of each hand-off gives the figure that holds. The block routes signals on M1 to M7. M8 and M9 inside the outline carry its power grid only, so you must not route signals over the block.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - group
     - pins
     - edge
     - order
   * - row stream
     - 1,083
     - south
     - from the west end: ``in_data[0]`` to ``in_data[1023]``, ``in_slot_valid[3:0]``, ``in_tag[51:0]``, ``in_last``, ``in_valid``, ``in_ready``
   * - core clock and reset
     - 2
     - south
     - ``clk``, ``rst_n``, between the two streams
   * - column stream
     - 1,083
     - south
     - ``out_data[0]`` to ``out_data[1023]``, ``out_slot_valid[3:0]``, ``out_tag[51:0]``, ``out_last``, ``out_valid``, ``out_ready``
   * - APB
     - 83
     - west
     - southern part: ``pclk``, ``presetn``, ``apb_*``
   * - test
     - 51
     - west
     - northern part: ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``

The 2,168 south-edge pins stand on M5 at 0.192 um from x = 42.49 to 458.56 um, in the fabric's pin order. Vectors run from bit 0 upward, west to east. The 134 west-edge pins stand on M6 at 0.512 um.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - port
     - frequency
     - notes
   * - ``clk``
     - 1.4 GHz
     - core clock, SS 0.63 V 100 C
   * - ``pclk``
     - 100 MHz
     - APB clock, asynchronous to ``clk``
   * - ``scan_clk``
     - 100 MHz
     - scan shift clock, used only while ``test_mode`` is 1
   * - ``rst_n``
     - 
     - core reset, active low, asserted asynchronously, held low for at least 8 ``clk`` cycles and 3 ``pclk`` cycles
   * - ``presetn``
     - 
     - APB reset, active low, asserted asynchronously, held low for at least 3 ``pclk`` cycles and 8 ``clk`` cycles

Both clocks must run while either reset is held. Tie ``test_mode`` and ``scan_en`` low in functional use. The block synchronizes each reset's release itself, so you can drive both resets from any source. Note that ``in_ready`` and ``out_valid`` fall as soon as ``rst_n`` falls, and ``apb_pready`` as soon as ``presetn`` falls, without a clock edge. A consumer on the column stream must accept ``out_valid`` falling without a transfer at that moment. The arcs from ``rst_n`` and ``presetn`` to those outputs are asynchronous and bounded inside the block.

A reset of one domain alone is allowed. A core reset loses the blocks in flight, clears the active configuration and makes APB accesses to ``COMMIT``, ``STATUS`` and ``SCHEMA`` end with ``apb_pslverr``, while the schema store keeps its contents. Such accesses keep failing for about two ``pclk`` cycles after ``rst_n`` rises, so wait that long before your first access. An APB reset clears ``CONFIG`` and leaves the core's traffic running. A schema write or commit that the reset cuts off can still take effect, so read the entry or ``STATUS`` back afterwards.

Bring-up
--------

After power-up, bring the block up as follows.

1. Start ``clk`` and ``pclk``, hold ``rst_n`` and ``presetn`` low for their minimum lengths, then release them.
2. Read ``ID`` and check bits 31 to 8 (0x5CC7A0). Bits 3 to 0 give the lane count L, which sets how many fields a word can hold at full rate.
3. Write every entry of the schema bank that you will use (entries 0 to 127 for bank 0, 128 to 255 for bank 1). Write each entry in two halves, lower half first: the lower half goes to 0x800 + 8e and the upper half to 0x804 + 8e, and only the upper-half write stores the entry. The store is not cleared by reset, so an entry that you skip holds unknown data.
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
   * - every port
     - ``scan_clk``
     - 3 ns
     - 3 ns
     - shift

The delays are the time used outside the block, counted from the mean clock arrival at the block's port registers. Minimum delays are 0 ps, so the block meets hold with inputs that change at the clock edge, and its outputs never change before the edge. Every input is timed with a ``BUFx2_ASAP7_75t_L`` driver, and every output with a 5 fF load. If your driver or load is heavier, time the block with your own figures from its Liberty view.

The ``clk`` pin's insertion delay to the port registers is in the Liberty view. The chip's clock tree must balance the block's ``clk`` pin against the fabric's registers with it, or the stream budgets lose the difference.

Power
-----

The block is fed through bumps on one 50 um grid over its whole outline, VDD and VSS alternating in a checkerboard, 50 bumps in all (25 VDD and 25 VSS). Each bump lands on the block's M9 under a 16 um pad. The block's own M9 and M8 mesh carries the current down to M7 and the slices, so the chip needs no grid of its own over the block. The block's static IR budget (3% per rail at 1.25 times its power-virus power) counts from its bumps. Drop in the package and above the bumps is outside it.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. They are generated, never committed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - content
   * - GDS
     - the top's layout with the four slices merged in
   * - LEF
     - outline, pins, obstructions on M1 to M7 and the M8 and M9 power grid
   * - Liberty
     - timing model of the top at the slow and fast corners
   * - netlist
     - the top's routed netlist, with the slices' netlists
   * - SPEF
     - the top's parasitics at each corner, with each slice's own
   * - SDC
     - the block's constraints for the func and shift modes

The views are not built yet. The table of runs records the first build that produces them and whether that build was signed off.
