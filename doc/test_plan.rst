SCUPPER-CTU test plan
=====================

The design is verified by one self-checking testbench at the top level, by the sign-off command's checks at both levels, and by a few project scripts for what sign-off does not judge. The testbench is written from the SCUPPER-CTU interface. Its expected beats, rows, flags and register values come from the reference model, through case files that a generator script writes into the test cases folder, so the bench itself holds no model. The slice is tested where it stands, in all four copies, and its power is taken from ``u_slice1``.

The state column below gives each run or script as it stands at the commits named. A figure in it names the run record or commit that produced it.

Testbench runs
--------------

Each run plays its cases, checks every output beat against the model and ends with ``BENCH PASS`` or ``BENCH FAIL``. Every run with forward traffic prints ``FIGURE first_chunk_latency`` as its worst block, in core cycles. The workload run also prints ``FIGURE rows_per_cycle`` over its whole blocks after the first. All runs together must stay under 40 seconds, because the netlist simulations and mutants repeat them. The testbench's own notes give each run's cases in full.

.. list-table::
   :header-rows: 1
   :widths: 15 47 14 24

   * - run
     - what it drives and checks
     - findings
     - state
   * - ``workload``
     - The power-virus workload, 48 blocks at one row per cycle with every lane of every non-header word busy, every column with a field nullable and ``out_ready`` high. Checks every item and measures throughput. Gives the activity for power and IR.
     - R6, R9, R13
     - passes, 1.000 row per cycle, latency 12 (commit 75d415c)
   * - ``forward``
     - Seven schemas: widths 1 to 8 with scattered masks and spare slots, a word with more fields than lanes, 64-byte and 32-byte rows, no fields at all, many bitmaps, and a one-byte field in every slot of slices 1 and 2. Checks every chunk, bitmap beat, tag and ``out_last``, and the steady block period.
     - R5
     - passes, latency 19 under the one-byte schema, the worst of all runs
   * - ``stall``
     - Random ``in_valid`` gaps and ``out_ready`` stalls, then ``out_ready`` low for 700 cycles with the bitmap store full. Checks every bitmap and the row-progress interlock.
     - R2
     - passes (commit 75d415c)
   * - ``reverse``
     - Reverse blocks in the interface's order: mixed widths in one word, unequal slot loads, 3, 3 and 2-byte fields in every word of one slice, an empty schema and a 900-cycle ``out_ready`` stall with many bitmaps. Then fields in slice 1 alone, with every slot in use, and behind a slow sink that leaves two blocks waiting in the banks. Checks every row, with unmapped bytes and header bits zero.
     - R2, R7, R8, R14, R18
     - passes (commit 75d415c)
   * - ``roundtrip``
     - Forward blocks of a schema that covers every byte with every column nullable, captured and fed back in reverse, then reverse blocks after a change to a sparse schema. Then one block each way under each width-sweep schema, and under a schema with fields in slots 6 and 7 of every word, where slot 7 falls to each lane of slice 0.
     - R18, R20
     - passes (commit 75d415c)
   * - ``errors``
     - ``in_last`` on wrong rows in forward mode, and in reverse mode swapped chunks, ``in_last`` early or missing, and a misaligned block. Checks each error flag, its clearing by a write of 1, the 128-row block length and the rows after an error. Then reverse blocks with 17 bitmap beats each, in which slots 0, 1 and 3 run one block ahead of a slow slot 2, and four rounds of random slot rates with slot 0 ahead. Every row must match the model, so a block's first bitmap beat must wait while the bitmaps of the block before last are still in the store.
     - R1, R2, R8
     - fails on the RTL of commit 3ef1ff4 (rows 64 to 127 of the first such block carry the header bits of the block after next), passes on the RTL of commit 89407b5
   * - ``apb``
     - The register map, schema entries in both halves, ``in_ready`` low before the first commit, a commit ignored while one is busy, and schema accesses during a load.
     -
     - passes (commit 75d415c)
   * - ``commit``
     - A commit and a forward-to-reverse mode change while rows arrive every cycle, then back to forward mode. Then a commit written while the rows pause for about 420 cycles after row 39 of a block. Checks that input stops at the block boundary, that no row under the new schema is taken before the earlier blocks' ``out_last``, and that the next row is row 0 under the new schema. In the pause, ``STATUS.commit_busy`` must stay set with the old bank active, and the paused block must be transposed under the old schema.
     - R15
     - passes, the pause case included (commit 3f2f615)
   * - ``release``
     - Fields in slice 1 only, with ``out_ready`` low for 150 cycles during a read. Checks the release parity through the first-chunk latency of the later blocks. Then fields in slice 0 alone with a stall late in a block, so that the block after next arrives while the last reads of that block wait.
     - R16
     - passes, latency 18 (commit 75d415c)
   * - ``reset_core``
     - From a random start state, ``rst_n`` in mid-traffic, APB accesses during and just after it, and a row waiting on the bus from the first cycle after release. An access set up in the first ``pclk`` cycle after release must fail. Then ``rst_n`` in reverse traffic in slice 1 alone, while slice 1 writes one block and the previous block's rows leave. A ``COMMIT`` written in the reset must fail. After release, ``STATUS`` must show idle alone, with its configuration, mode, bank and error bits at 0, ``CONFIG`` must keep its value, and the reverse blocks sent after a new commit must match the model.
     - R3
     - passes, the reverse reset included
   * - ``reset_apb``
     - From a random start state, ``presetn`` during a ``STATUS`` read in mid-traffic. Checks that ``CONFIG`` and the holding register clear and the core is untouched.
     - R3
     - passes (commit 75d415c)
   * - ``reset_minimum``
     - From a random start state, both resets at their minimum length, then each reset alone and both together in every cycle of a crossing schema write, each followed by an access in the first cycle after release. The first access takes exactly one wait state, and ``STATUS`` reads idle.
     - R4
     - passes (commit 75d415c)

These runs pass on the RTL, through the sign-off command's bench check. Sign-off also runs them on the synthesized and the final netlist from random start states (gatesim), draws mutants from them and counts coverage over all of them. Gate simulation, coverage (99.8% of lines, 99.6% of branches) and the mutant bars pass at both levels in the whole sign-off runs.

The whole sign-off runs of commit 36c2252 left five mutants alive at the top and three in the slice. Two of them are now caught, and release 1.0's whole runs catch 28 of 30 and 20 of 20 in the slice and 27 of 30 and 19 of 20 at the top. The one-byte schema of the ``forward`` run catches a slice mutant that drops a valid field whose mask holds only byte 3, and the bench's hold check on ``apb_prdata`` catches a top mutant that lets it change between accesses. Five change no output at the top's ports:

- A lane's select half that differs only at the four window bytes just behind the access's start, which only an 8-byte field reaches, and an 8-byte field always starts at offset 0.
- Stray lane window bytes, written ahead of the fill position and overwritten by the same column's next accesses before their half leaves as a chunk.
- One bank's write clock inverted, which moves its write half a cycle earlier. That shows only in a read of the same address in the same cycle, and the bank wrapper's assertion, which every run checks, shows that none is issued.
- Two slice mutants in the tag of a reverse row in the slice's output queue. The top sends its own row tag instead, and no entry that a slice wrote in reverse mode leaves in forward mode, because a commit waits for every receive queue to empty.

``tests/formal/`` holds a k-induction proof of the first two over the field table, the read engine and the lanes. The last survivor drops ``!input_ready`` from the commit's drain condition. It is not equal to the design: a commit that starts while ``in_ready`` is high and no row is offered ends one cycle sooner. The interface gives no commit length, so no port-level test can tell the two apart. The pause case of the ``commit`` run was added while this mutant was examined, and it catches a design that loads the new schema mid-block.

Three other draws of each level (seeds 1 to 3) left 14 survivors in the slice and 8 at the top on the earlier bench. The cases added since catch eight of them: a one-byte field in every slot and an 8-byte field behind a slow sink in slice 1 alone (``reverse``), slice 0 alone with a stall late in a block (``release``), fields in slots 6 and 7 behind fewer than four others (``roundtrip``), and the exact reset exits (``reset_core``, ``reset_minimum``). Every reset run starts from a random power-up state, each from its own seed, since reset must reach the idle state from any state and a register that keeps a set value through reset shows only from some start states (the slice's mutant 14 of the draw with seed 1, which keeps the read engine's writer-open flag). The release record gives each draw's survivors and what answers each one. Four of the survivors that were first proved on copies of one module are now proved by make targets in ``tests/formal/``: the slice's read-out count bit and issued word capture, and the top's APB mode staging and null-path beat push.

The top's other draws leave two more survivors, which are argued equal to the design but not proved. One inverts the enable of the row-last flag in slice 1's read engine. That flag marks a reverse row, and in reverse mode the top takes ``out_last`` from its own row counter and ignores the slices' last flags. A slice writes rows only in reverse mode, and a commit changes the mode only after every queue has emptied, so no such row leaves in forward mode. The other drops the input and engine terms from slice 0's idle flag. While slice 0 holds a row or chunk, the top's input is still inside that block, or the block still waits for its ``out_last``, or, in forward mode, the other slices, which take the same rows in the same cycles, are busy as well. ``STATUS.idle`` and the commit's drain therefore keep their timing. A probe bound into the RTL for all twelve runs found no slice row in forward mode and no mode change with rows in flight, and no cycle in which the second mutant changes ``STATUS.idle`` or the drain condition.

Layout and IR findings
----------------------

R9, R10, R11 and R19 are covered by sign-off runs, not by the testbench. The slice's power and IR run takes ``u_slice1``'s activity from the workload's streaming window and is fed where the top's M7 straps cross the slice's M6 straps. The top's IR run is fed from the checkerboard bumps. ``make worst-drop`` lists the worst-drop instances of each level's last whole run, and each IR fix is recorded with them before and after it (run record Top clock tree and routing). ``make slice-copy-power`` gives the power of each slice copy in the top's workload (run record Power of each slice copy).

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - check
     - what it does
     - state
   * - scan shift simulation
     - Runs the placed netlist of each level in shift mode with the kit's cell models, shifts a known pattern through every chain and checks that each chain returns it after exactly its length.
     - passes on both routed levels: the slice's four chains and the top's eight chains with the sixteen slice chains behind them
   * - four-state simulation
     - A short simulation of the top from unknown state, in the simulator's four-state mode. After reset, no control output (``in_ready``, ``out_valid``, ``out_last``, ``out_slot_valid``, ``apb_pready``, ``apb_pslverr``, ``scan_out``) may be unknown.
     - passes on the top's RTL and on the routed netlists
   * - reset skew simulation
     - Cuts a ``STATUS`` read in ``ACCESS_REQUEST`` or ``ACCESS_WAIT`` with ``rst_n`` 40 ps before a ``pclk`` edge, while one APB register (``request``, ``state``, ``pready``, ``pslverr``, ``prdata`` of ``ctu_apb``, or the first stage of ``u_core_alive_sync``) keeps its old value at that edge, as skew would let it. After a minimum-length reset, two ``STATUS`` reads and a ``CONFIG`` write and read must each be served within 200 ``pclk`` cycles without ``apb_pslverr`` (``tests/reset_skew/``).
     - built (``make reset-skew``). Fails on the RTL of commit 3ef1ff4 in 3 of 14 cases (``request`` held: the bus hangs; ``state`` held: a stale ``apb_pslverr``), passes on the RTL of commit 89407b5
   * - equivalence
     - Proves each level's placed netlist equal to its RTL, outside scan and test mode.
     - passes at both routed levels
   * - lane proof
     - Proves by k-induction, over the slice's field table, read engine and lanes, that two lane changes drawn as mutants alter no output (``tests/formal/``).
     - passes in 25.5 minutes on one thread (commit 331edc1)
   * - survivor proofs
     - Prove that four survivors of the other draws alter no output of the level: the slice's reverse read-out count bit and issued word capture, and the top's APB mode staging and null-path beat push (``make proofs``, ``tests/formal/``). Each harness also runs with a patch that does change the behaviour, and must then fail.
     - pass; each bad patch fails with a counterexample (run times in the formal proofs' notes)
   * - flat timing
     - Reads both levels' final netlists and parasitics, links the top with the four slices in place and times func and shift at the slow and fast corners. Reports the worst paths that cross a slice boundary, where the two levels' port budgets meet.
     - built (``make flat-timing``). On the sign-off runs of commits c224954 and c61d2b1, paths between registers meet (hold +9.4 ps at FF) and func setup meets by 20.4 ps at SS. Hold from ``out_ready`` into the skid misses by 9.8 ps in func and 2.0 ps in shift at FF, listed in the pending list
   * - capture timing
     - Times capture mode (``test_mode`` = 1, ``scan_en`` = 0) at both corners, including the paths between the APB and core domains.
     - built. Runs on the top after the clock tree and on the final layout, and fails the stage on negative setup or hold slack in any group, or on a group with no paths. On the routed top of commit 444da02 it meets hold at FF by 10.6 ps between registers, 71.1 ps from APB to core and 71.7 ps from core to APB (run record Bitmap-store hold and core reset crossing, R17)
   * - floorplan and scan check
     - Runs on the placed design and the flow's settings: utilization, keep-outs, row pieces, pin sides, macro orientation, chain count and balance, chain ends and routing layers.
     - passes at both levels (slice 55.7% utilization, chains 0.0% apart; top chains 1.7% apart)
   * - Vt mix
     - Counts SLVT cells against the specification's 25% at each level.
     - built (``make targets``). Passes: 16.6% in the slice and 20.8% at the top, routed
   * - toggle rates
     - A probe of the workload on slice 1's read register and input register. Fails when the read register's rate falls under 0.9.
     - built. 1.000 and 0.750 changes per bit and cycle (run record Workload toggle rates, R13)

CI runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the flow of both levels through detailed routing with the early sign-off checks, the routed slack against the pending list, the equivalence check of each level's routed netlist against its RTL, the scan shift simulation, the toggle probe and the reset skew simulation. ``make signoff`` runs the whole sign-off of both levels and the project's own checks.
