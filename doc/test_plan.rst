SCUPPER-CTU test plan
=====================

The design is verified by one self-checking testbench at the top level, by the sign-off command's checks at both levels, and by a few project scripts for what sign-off does not judge. The testbench is written from the SCUPPER-CTU interface. Its expected beats, rows, flags and register values come from the reference model, through case files that a generator script writes into the test cases folder, so the bench itself holds no model. The slice is tested where it stands, in all four copies, and its power is taken from ``u_slice1``.

The case files exist, and none of the runs or scripts below is built yet. The state column gives each one's state in this version of the plan, and the table of runs records each first pass.

Testbench runs
--------------

Each run plays one case file, checks every output beat against it and ends with ``BENCH PASS`` or ``BENCH FAIL``. Every run with traffic prints ``FIGURE first_chunk_latency`` as its worst block, in core cycles. The workload run also prints ``FIGURE rows_per_cycle`` over its whole blocks after the first. All runs together must stay under 40 seconds, because the netlist simulations and mutants repeat them.

.. list-table::
   :header-rows: 1
   :widths: 15 49 18 18

   * - run
     - what it drives and checks
     - findings
     - state
   * - ``test=workload``
     - The power-virus workload: L fields in every non-header word, every column with a field nullable, rows 0x55 or 0xAA by r[0] XOR r[2], one row per cycle with ``out_ready`` high, under 50,000 cycles. Checks every item and measures throughput. Gives the activity for power and IR.
     - R6, R9, R13
     - not built
   * - ``test=forward``
     - Assorted schemas: widths 1 to 8 with scattered masks and spare slots, a word with more fields than lanes, 64-byte and 32-byte rows, no fields at all, and a bitmap-heavy schema. Checks every chunk, bitmap beat, tag and ``out_last``.
     - R5
     - not built
   * - ``test=stalls``
     - The forward cases with random ``in_valid`` gaps and ``out_ready`` stalls, including stalls of 200 cycles and more. Checks every bitmap and the row-progress interlock.
     - R2
     - not built
   * - ``test=reverse``
     - Reverse blocks in the interface's order: mixed widths in one word, unequal slot loads, 3, 3 and 2-byte fields in every word of one slice, an empty schema and a bitmap-heavy one. Checks every row, with unmapped bytes zero.
     - R2, R7, R8, R14, R18
     - not built
   * - ``test=roundtrip``
     - Forward blocks of a schema that covers every byte with every column nullable, fed back in reverse, then reverse blocks after a change to a sparse schema.
     - R18, R20
     - not built
   * - ``test=errors``
     - ``in_last`` on wrong rows in forward mode, and in reverse mode swapped chunks, ``in_last`` early or missing, and misaligned blocks. Checks each error flag, its clearing by a write of 1, the 128-row block length and the rows after an error.
     - R1, R8
     - not built
   * - ``test=commit``
     - Commits and a mode change while rows are streaming. Checks that input stops at the block boundary, earlier blocks leave under the old schema and the next row is row 0 under the new one.
     - R15
     - not built
   * - ``test=release``
     - Fields in slice 1 only, three in every word, with ``out_ready`` stalled during a read. Checks the release parity through the first-chunk latency.
     - R16
     - not built
   * - ``test=apb``
     - Every register and undefined address, reads and writes, ``apb_pslverr`` cases, schema entries in both halves and both banks, reserved bits, and a lower-half write left without its upper half.
     - 
     - not built
   * - ``test=resets``
     - Each reset alone in mid-traffic and both together, at the minimum length, from a random start state, asserted in every cycle of a crossing transfer and a fraction of a cycle after an edge. Checks that no port transfers while its logic is in reset, and makes an access in the first cycle after each reset ends.
     - R3, R4
     - not built

Sign-off runs the same set on the RTL, on the synthesized netlist and on the final netlist, from random start states, and draws mutants from it. Coverage is counted over all runs.

Layout and IR findings
----------------------

R9, R10 and R11 are covered by sign-off runs, not by the testbench. The slice's power and IR run takes ``u_slice1``'s activity from the workload and is fed at the crossings of the top's M7 straps. The top's IR run is fed from the checkerboard bumps. Each IR fix is recorded with the worst-drop instances before and after it. R19 is held by the floorplan check below and by the slice's IR run. None of these runs has been made yet.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - check
     - what it does
     - state
   * - scan shift simulation
     - Runs the final netlist of each level in shift mode with the kit's cell models, shifts a known pattern through every chain and checks that each chain returns it after exactly its length.
     - not built
   * - four-state simulation
     - A short simulation of the top from unknown state, in the simulator's four-state mode. After reset, no control output (``in_ready``, ``out_valid``, ``out_last``, ``out_slot_valid``, ``apb_pready``, ``apb_pslverr``, ``scan_out``) may be unknown.
     - not built
   * - flat timing
     - Reads both levels' final netlists and parasitics, links the top with the four slices in place and times func and shift at the slow and fast corners. Reports the worst paths that cross a slice boundary, where the two levels' port budgets meet.
     - not built
   * - capture timing
     - Times capture mode (``test_mode`` = 1, ``scan_en`` = 0) at both corners, including the paths between the APB and core domains.
     - not built (R17)
   * - floorplan and scan check
     - Runs in CI on the placed design and the flow's settings: utilization, outline ratio, slice step and channels, keep-outs, pin sides and order, macro orientation, chain count and balance, routing layers.
     - not built
   * - Vt mix
     - Counts SLVT cells against the specification's 25% at each level.
     - not built
   * - toggle rates
     - Reads the workload's activity and checks that the bank read registers and lane inputs toggle.
     - not built (R13)

CI runs the sign-off command's lock, design and bench checks, the flow at full size through detailed routing at every level, an equivalence check of the last netlist against the RTL, the early sign-off checks and the floorplan and scan check.
