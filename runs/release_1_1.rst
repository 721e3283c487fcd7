Release 1.1
===========

Release 1.1 is commit 3a6b91e. It adds spare cells to both levels as a base-layer change, a timing ECO on the routed slice, and a threshold-voltage recovery after the routed ECO of both levels, and answers two findings of release 1.0's review. The RTL, the outlines, the limits and the bench's checks are those of release 1.0, and the bench gains one mid-traffic reset and random start states for its core and APB reset runs. The design is not signed off. The slice signs off, and the top's static IR drop at the slices stays open as a fault of the sign-off command, with the project's own check standing in. Every figure that rests on the typical-only memory views is an estimate.

The release was first cut at commit a59702e (section First cut at commit a59702e). It was cut again at 3a6b91e because the later layouts bring the slice's power (89.05 mW; first cut 90.8 mW; release 1.0 88.8 mW) and drop, the top's power and hold, the IR sums and both levels' SLVT shares back to release 1.0's figures or near them. Against the first cut, the top's setup slack moves the other way (+0.5 ps; first cut +3.4 ps), and the band's drop on VDD stays where it was (10.65 mV; first cut 10.60 mV). The run record Spare cells explains each change of the layout and each figure that moved.

Clean-checkout sign-off
-----------------------

The checkout of commit 3a6b91e had a clean tree, and its build folder had been made by the same stages from the commits since 6cce691, each stage redone where the content of its inputs changed. ``make top-final`` found every stage up to date. ``make signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` then ran the whole sign-off of each level and the project's own checks, and ended with exit 0 after 7,785 s (2 h 10 min), beside the release runs below. The verdict lines, as printed:

.. code-block:: text

   SIGNOFF PASS ctu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN scupper_ctu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 30 17 18 17 18

   * - figure
     - ``ctu_slice`` 1.0
     - ``ctu_slice`` 1.1
     - ``scupper_ctu`` 1.0
     - ``scupper_ctu`` 1.1
   * - setup slack at SS, func
     - +30.4 ps
     - +31.2 ps
     - +3.7 ps
     - +0.5 ps
   * - hold slack at FF
     - +11.4 ps
     - +12.4 ps
     - +6.7 ps (func), +9.6 ps (shift)
     - +9.7 ps (func), +9.7 ps (shift)
   * - static IR drop at 1x, worst rail
     - 0.597% (4.18 mV, VSS)
     - 0.535% (3.74 mV, VDD); 3.31 mV on VSS
     - 15.6 mV at ``u_slice1``'s centre, open as a fault of the command
     - 15.7 mV (VDD) at ``u_slice1``'s centre, open as a fault of the command
   * - power on the workload's streaming window
     - 88.8 mW
     - 89.05 mW
     - 438.4 mW with the four slices
     - 438.2 mW with the four slices
   * - cells at synthesis
     - 45,914
     - 45,914
     - 50,426
     - 50,558
   * - cells as placed, with the spares
     - 58,194
     - 59,468 (760 spares)
     - 81,737
     - 82,280 (1,539 spares)
   * - SLVT share of the cells (``make targets``)
     - 16.6%
     - 4.2%
     - 16.2%
     - 3.3%
   * - wire length
     - 654,527 um
     - 664,710 um
     - 1,162,480 um
     - 1,167,359 um
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - mutants caught, all and control
     - 28 of 30 (1 more proved equal) and 20 of 20
     - 28 of 30 (1 more proved equal) and 20 of 20
     - 27 of 30 and 19 of 20
     - 27 of 30 and 19 of 20

The slice's worst setup path runs from ``current_config[47]`` to ``lane_access[79]`` in the read engine, and its drop is worst at the clock buffer ``clkbuf_2_0__f_clk``. The top's worst setup path runs from the schema store ``u_control.u_schema.u_macro`` into ``u_control.chunk_count[1][9]`` (run record Spare cells, Threshold-voltage recovery), and its worst hold path in both modes is the scan hop from bit 221 to bit 222 of entry 1 of ``g_queue[1]``. The slice's DRC deck ran on 44 of its 216 windows and the top's on 266 of 1,326, with no marker beyond the rules that stock blocks break too. The top's own cells draw 75.0 mW of its 438.2 mW.

Project checks
--------------

The checks ran in the same ``make signoff``, on the whole runs above, except where a row names another target that ran after it in the same checkout.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - check
     - result
   * - ``make targets``
     - 0 failed: channels 11.99 um (limit 12), SLVT 4.2% of the slice's and 3.3% of the top's cells with the spares (limit 25%), 2,168 stream pins on the south edge in the fabric's order
   * - ``make flat-timing``
     - PASS, worst +0.6 ps (func setup at SS), hold +9.6 ps at FF in func and shift; the paths that cross a slice boundary meet setup by 7.9 ps and hold by 14.6 ps (release 1.0: 32.4 ps)
   * - ``make ir-feed``
     - PASS: the slices' worst landing reads 8.52 mV on VDD and 8.43 mV on VSS, and the band's worst cell (``u_stream_in.data_q[706]`` at 179.3, 3.0 um on VDD; ``hold40872`` at 221.2, 3.2 um on VSS) 10.65 mV on VDD and 9.75 mV on VSS, against 11.2 mV
   * - ``make slice-copy-power``
     - PASS: ``u_slice1``, whose activity the slice's own run takes, is 0.01% below the hottest copy (``u_slice2``, 70.2 mW), against 2%
   * - ``make four-state``
     - PASS in the release checkout: no control output unknown in 400 cycles after reset, on the RTL and on the routed netlists
   * - capture timing (final report of the top's flow)
     - met: hold +9.9 ps in the core domain, +108.7 ps from APB to core and +71.9 ps from core to APB at FF
   * - ``make scan-shift``
     - PASS in the release checkout: the slice's 4 chains and the top's 24, 2,412 to 2,453 flops at the ports, 1.7% apart (limit 10%), with the spare flops (80 in the slice, 162 in the top) counted apart and on no chain
   * - final reports of the flow (``make slack-check``)
     - met at both levels: the slice at setup +31.3 ps at SS and hold +3.0 ps at FF, the top at +0.8 ps and +9.5 ps, each from the sessions of one corner

IR budget at the slices' worst cells
------------------------------------

The sum takes the top's worst drop at a slice landing (``make ir-feed``) and the slice's own worst cell (its whole run). It bounds the drop at the slices' cells from above, against the 2.4% (16.8 mV) that the specification shares between the levels. The second sum takes sign-off's own figure at the slices' centres.

.. list-table::
   :header-rows: 1
   :widths: 10 18 20 16 20 16

   * - rail
     - slice's own worst cell
     - top's worst landing
     - sum
     - sign-off at the slices' centres
     - sum
   * - VDD
     - 3.74 mV
     - 8.52 mV
     - 12.26 mV (1.75%)
     - 15.68 mV
     - 19.42 mV (2.77%)
   * - VSS
     - 3.31 mV
     - 8.43 mV
     - 11.74 mV (1.68%)
     - 15.43 mV
     - 18.73 mV (2.68%)

With each slice fed at its landings, the sums stay within 16.8 mV, with 4.5 mV to spare (release 1.0: 4.2 mV; first cut: 3.3 mV). With sign-off's centre-fed figure they exceed it by up to 2.6 mV. All are estimates.

Release runs
------------

From the same checkout, each level ran ``signoff run signoff/NAME.toml --release`` with its own output folder (``build/release/NAME``), beside ``make signoff``. The slice's (``-j 4``) started with ``make signoff`` and ended after 3,133 s. The top's (``-j 4``) started once the slice's had ended and the top's whole run was past its RTL check, so that the two runs' largest steps did not hold the machine's memory at once, and ended after 8,205 s, most of it in the DRC windows (its exit status was not kept). The verdict lines, as printed:

.. code-block:: text

   SIGNOFF PASS ctu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL scupper_ctu (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

At a release an open item fails. The top's static IR drop, the item that ``signoff/pending`` lists as a fault of the command, fails with its two items, as printed (the pending reason cut short):

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2812 s
           fail drop/VDD: 2.2397 % (at most 1.6), 15.7 mV at u_slice1 (189.132, 160.653) [open: tool: the grid analysis ...]
           fail drop/VSS: 2.2037 % (at most 1.6), 15.4 mV at u_slice1 (189.126, 159.981) [open: tool: the grid analysis ...]

The ``record`` check compared each level with the ``runs/signoff.csv`` that the release's own ``make signoff`` had just written (see Hand-off views), which the commit after the release runs takes into the repository.

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` ran in the release checkout after ``make signoff``, with ``runs/signoff.csv`` put back to the committed copy, and ended with exit 0 after 147 s and 81 s: ``handoff check: 12 reads passed``. Each manifest names commit 3a6b91e with a clean tree, and its sign-off line reads ``SIGNOFF OPEN`` for the top and ``SIGNOFF PASS`` for the slice, on the GDS that the level's whole run judged. The integration notes quote this build. ``make scan-shift``, ``make four-state`` and ``make ir-report`` ran in the same checkout afterwards; the last wrote the tables and maps in ``runs/ir``. The checkout's ``runs/signoff.csv`` then took the figures that ``make signoff`` had recorded again, before the top's release run compared them.

Known limitations
-----------------

- The memories have typical Liberty views only. They are timed at every corner with a 10% derate, and power and IR drop take the specification's 2.6 mW for each two-port bank and 1.8 mW for the schema store. Every power and IR figure is an estimate.
- The kit's extraction rules hold one model, so the SPEF of every corner carries the same values.
- The top's static IR drop at the slices stays open in sign-off, as a fault of the command, and ``make ir-feed`` stands in. Sign-off version 1.6d gives the same kind of figure as 1.0's version did.
- Figures that are worse than release 1.0's, each with its cause in the run record Spare cells (Threshold-voltage recovery): the top's setup slack (+0.5 against +3.7 ps) and the flat worst slack (+0.6 against +3.8 ps), on the schema store's read path, whose clock arrives 114 ps after its capture registers'; the band's drop (10.65 against 10.16 mV on VDD, 0.55 mV inside its limit, and 9.75 against 9.65 mV on VSS), the landings on VDD (8.52 against 8.38 mV) and the VDD sum (12.26 against 12.00 mV); the slice's power (89.05 against 88.8 mW, +0.3%); the global route's overflow after repair (top 92 gcell edges against 15, slice 27 against 19, all with free tracks); and the hold of the paths that cross a slice boundary (14.6 against 32.4 ps, above the top's own worst hold of 9.7 ps).
- ``signoff/pending`` at the release commit still gives the first cut's figures in the reason of the top's IR row; the commit after the release runs refreshes them from this release's runs.
- Mutants that survive the release bench are argued or proved equal, except the top's 91, which changes a commit's length by one cycle that the interface does not state (release record Release 1.0).
- The spares are not yet used by any fix.

Review findings of release 1.0
------------------------------

The four survivors that release 1.0 called proved outside the repository are now proved by make targets beside ``make lane-proof`` (``make proofs``, notes in ``tests/formal/``). ``make proofs`` ran on commit 17c0ec9, whose RTL and proofs are the release's, and ended with exit 0 after 27 minutes, each proof on one thread:

.. code-block:: text

   proofs: lane-proof
   SBY 14:38:04 [build/formal/lane_mutants] DONE (PASS, rc=0)
   proofs: proof-readout-count
   SBY 14:38:24 [build/formal/readout_count/proof] DONE (PASS, rc=0)
   proofs: proof-issued-word
   SBY 14:39:04 [build/formal/issued_word/proof] DONE (PASS, rc=0)
   proofs: proof-config-mode
   SBY 14:39:05 [build/formal/config_mode/proof] DONE (PASS, rc=0)
   proofs: proof-beat-push
   SBY 14:40:30 [build/formal/beat_push/proof] DONE (PASS, rc=0)

``make proofs PROOF_PATCH=wrong`` then ran the same four harnesses on a change that does alter behaviour, and each failed with a counterexample (``DONE (FAIL, rc=2)``), so the target ended with exit 2. Two of the claims hold only in the design's environment, and the notes say so: the slice's read-out count changes the slice's own ``stat_release`` in reverse mode, which the top never reads, and the APB staging relies on the APB protocol's rule that an access phase follows its setup phase.

For the slice's draw with seed 1, the bench's ``reset_core`` run now also asserts ``rst_n`` 20 beats into the second of three reverse blocks in slice 1 alone, while slice 1 writes a block, as the specification asks of every reset. The draw ran again on commit 17c0ec9, whose RTL and bench are the release's (``signoff run signoff/ctu_slice.toml --only mutants --seed 1``), and passed both bars, but its mutant 14 still survives:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 452 s
           note: survivor 14 (all): rtl/slice/ctu_read_engine.sv:230: '!reset_n || !enable' inverted as the condition of 'if (!reset_n || !enable) begin', in the logic of u_engine.writer_open

The mutant inverts the clear of the writer-open flag alone. In the mutant the flag is cleared in every cycle in which the engine runs, and it is kept, or set by a merged write, while the engine is in reset or disabled. The flag feeds only the engine's idle term and through it ``stat_idle``. While the engine runs, the design's flag is set only while the dispatcher or a lane still holds part of the block, which already holds ``stat_idle`` low, and inside the top no merged write reaches a slice in reset or disabled, since a core reset takes the slice's reset, enable and mode down at the same edge and a commit disables the slices only after its drain. The mutant therefore differs only from a power-up state with the flag set: it keeps the flag through the first reset and while the slice stays disabled, ``STATUS`` does not read idle, and the first commit never completes. Sign-off's mutant check ran the one ``reset_minimum`` run from a start state that leaves the flag clear.

After the release, commit 87803ff starts the ``reset_core`` and ``reset_apb`` runs from random start states of their own (seeds 2 and 3), as ``reset_minimum`` already did, since reset must reach the idle state from any power-up state. A first try added three more ``reset_minimum`` runs instead (commit 1a2111e), and caught the mutant too, but sign-off's design check allows at most 12 bench runs and failed it in the CI dry run. With 87803ff the draw with seed 1 catches mutant 14 (``signoff run signoff/ctu_slice.toml --only design,bench,mutants --seed 1``, main build):

.. code-block:: text

   PASS  design       14 of 14 items passed, 26 s
   PASS  bench        15 of 15 items passed, 114 s
   PASS  mutants      2 of 2 items passed, 419 s
           note: survivor 23 (all): rtl/slice/ctu_lane.sv:73: the value after 'if (access.width == 4'(w) && n < 4*w) begin' stuck at 1 in 'if (access.width == 4'(w) && n < 4*w) begin', in the logic of g_lane[1].u_lane.gather_valid
           note: survivor 25 (all): rtl/slice/ctu_lane.sv:73: g_lane[1].u_lane.gather_valid[10] stuck at 1

The survivors left are 23 and 25, which release 1.0 argued equal. With the new start states the bench passes at the top (17 items, design check passing) and gate simulation passes at both levels (24 of 24 items each). The default draws keep their bars and coverage with the bench of 87803ff (slice 28 of 30 with 1 more proved equal and 20 of 20, top 27 of 30 and 19 of 20, the same survivors as before), in the CI dry run below. A proof that the mutant alters no output from reset was also written, with a harness of the top's control unit and one slice. Its bad patch failed as it should, but the proof was not decided in runs of 34 and 40 minutes, so it is not in the repository.

First cut at commit a59702e
---------------------------

The release's first cut was commit a59702e, whose layouts are those of commit b264f4a byte for byte: the commits between them mend the scan chain trace, refresh the figures of the IR row in ``signoff/pending`` and add records. It was cut at a59702e rather than b264f4a because the project's scan shift failed at b264f4a (see its project checks below). Its slice carries 53 spare clusters on a 24 um grid and a second grid offset over the lane crossbars. The subsections keep its record as it was written.

The first cut's clean-checkout sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit a59702e with an empty build folder first ran ``make top-final`` (both levels to GDS, 17.5 minutes of stages), and then ``make signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record``, which found every flow stage up to date, ran the whole sign-off of each level and then the project's own checks, and ended with exit 0 after 7,063 s (1 h 58 min), beside the release runs below. The DEFs of both levels are byte for byte those of the clean-checkout build of commit b264f4a and of the main build, from which the run record Spare cells takes its flow figures, and every figure of both whole runs equals that of b264f4a's runs. The verdict lines, as printed:

.. code-block:: text

   SIGNOFF PASS ctu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN scupper_ctu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 30 17 18 17 18

   * - figure
     - ``ctu_slice`` 1.0
     - ``ctu_slice`` 1.1
     - ``scupper_ctu`` 1.0
     - ``scupper_ctu`` 1.1
   * - setup slack at SS, func
     - +30.4 ps
     - +40.6 ps
     - +3.7 ps
     - +3.4 ps
   * - hold slack at FF
     - +11.4 ps
     - +11.5 ps
     - +6.7 ps (func), +9.6 ps (shift)
     - +6.8 ps (func), +7.0 ps (shift)
   * - static IR drop at 1x, worst rail
     - 0.597% (4.18 mV, VSS)
     - 0.698% (4.89 mV, VSS)
     - 15.6 mV at ``u_slice1``'s centre, open as a fault of the command
     - 16.0 mV (VDD) at ``u_slice1``'s centre, open as a fault of the command
   * - power on the workload's streaming window
     - 88.8 mW
     - 90.8 mW
     - 438.4 mW with the four slices
     - 445.8 mW with the four slices
   * - cells at synthesis
     - 45,914
     - 45,914
     - 50,426
     - 50,528
   * - cells as placed, with the spares
     - 58,194
     - 59,397 (1,007 spares)
     - 81,737
     - 78,307 (1,539 spares)
   * - wire length
     - 654,527 um
     - 687,252 um
     - 1,162,480 um
     - 1,167,021 um
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - mutants caught, all and control
     - 28 of 30 (1 more proved equal) and 20 of 20
     - 28 of 30 (1 more proved equal) and 20 of 20
     - 27 of 30 and 19 of 20
     - 27 of 30 and 19 of 20

The first cut's project checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - check
     - result
   * - ``make targets``
     - 0 failed: channels 11.99 um (limit 12), SLVT 18.6% of the slice's and 23.3% of the top's cells (limit 25%), 2,168 stream pins on the south edge in the fabric's order
   * - ``make flat-timing``
     - PASS, worst +4.6 ps: func setup +4.6 ps at SS and hold +5.1 ps at FF in func and shift; the paths that cross a slice boundary meet setup by 95.1 ps and hold by 5.1 ps (release 1.0: 32.4 ps)
   * - ``make ir-feed``
     - PASS: the slices' worst landing reads 8.77 mV on VDD and 8.57 mV on VSS, and the band's worst cell (``clkbuf_leaf_12__019643_`` at 179.2, 4.0 um) 10.60 mV on VDD and 9.94 mV on VSS, against 11.2 mV
   * - ``make slice-copy-power``
     - PASS: ``u_slice1``, whose activity the slice's own run takes, is 0.01% below the hottest copy (``u_slice2``, 71.9 mW), against 2%
   * - ``make four-state``
     - PASS in the release checkout: no control output unknown in 400 cycles after reset, on the RTL and on the routed netlists
   * - capture timing (final report of the top's flow)
     - met: hold +6.9 ps in the core domain, +55.6 ps from APB to core and +59.8 ps from core to APB at FF
   * - ``make scan-shift``
     - PASS in the release checkout: the slice's 4 chains and the top's 24, 2,412 to 2,453 flops at the ports, 1.7% apart (limit 10%), with the slice's 106 spare flops counted apart and on no chain
   * - ``make scan-shift`` at commit b264f4a
     - FAIL: the chain trace counted the 106 spare flops of the slice as scan flops on no chain. Commit 9f79925 takes the spares, by their prefix, out of that count and requires them off every chain, which is why the release was cut again at a59702e

The first cut's IR budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The sum takes the top's worst drop at a slice landing (``make ir-feed``) and the slice's own worst cell (its whole run). It bounds the drop at the slices' cells from above, against the 2.4% (16.8 mV) that the specification shares between the levels. The second sum takes sign-off's own figure at the slices' centres.

.. list-table::
   :header-rows: 1
   :widths: 10 18 20 16 20 16

   * - rail
     - slice's own worst cell
     - top's worst landing
     - sum
     - sign-off at the slices' centres
     - sum
   * - VDD
     - 3.99 mV
     - 8.77 mV
     - 12.76 mV (1.82%)
     - 15.98 mV
     - 19.97 mV (2.85%)
   * - VSS
     - 4.89 mV
     - 8.57 mV
     - 13.46 mV (1.92%)
     - 15.72 mV
     - 20.61 mV (2.94%)

With each slice fed at its landings, the sums stay within 16.8 mV, with 3.3 mV to spare (release 1.0: 4.2 mV). With sign-off's centre-fed figure they exceed it by up to 3.8 mV. All are estimates.

The first cut's release runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the same checkout, once the flows had built both levels, each level ran ``signoff run signoff/NAME.toml --release`` with its own output folder (``build/release/NAME``), beside ``make signoff``. The slice's (``-j 4``) ended with exit 0 after 2,657 s. The top's (``-j 4``) started once the slice's had ended and ended with exit 1 after 8,155 s, most of it in the DRC windows while the machine ran other jobs. The verdict lines, as printed:

.. code-block:: text

   SIGNOFF PASS ctu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL scupper_ctu (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

At a release an open item fails, and the top's only failing check is its static IR drop, the item that ``signoff/pending`` lists as a fault of the command. Its two items, as printed (the pending reason cut short):

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2668 s
           fail drop/VDD: 2.2829 % (at most 1.6), 16 mV at u_slice1 (189.132, 160.653) [open: tool: the grid analysis ...]
           fail drop/VSS: 2.2461 % (at most 1.6), 15.7 mV at u_slice1 (189.126, 159.981) [open: tool: the grid analysis ...]

The ``record`` check compared each level with the ``runs/signoff.csv`` that the release's own ``make signoff`` had just written, which equals the committed copy.

The first cut's hand-off views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` and ``make handoff-check`` ran in the release checkout after ``make signoff`` and the release runs, with ``runs/signoff.csv`` unchanged by the record, and ended with exit 0 after 239 s and 133 s: ``handoff check: 12 reads passed``. Each manifest names commit a59702e with a clean tree, and its sign-off line reads ``SIGNOFF OPEN`` for the top and ``SIGNOFF PASS`` for the slice, on the GDS that the level's whole run judged. Every read-back line equals that of the hand-off build of commit b264f4a, and the integration notes now quote this build. ``make ir-report`` ran in the same checkout and wrote the tables and maps in ``runs/ir``.

Known limitations of the first cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The memories have typical Liberty views only. They are timed at every corner with a 10% derate, and power and IR drop take the specification's 2.6 mW for each two-port bank and 1.8 mW for the schema store. Every power and IR figure is an estimate.
- The kit's extraction rules hold one model, so the SPEF of every corner carries the same values.
- The top's static IR drop at the slices stays open in sign-off, as a fault of the command, and ``make ir-feed`` stands in. Sign-off version 1.6d gives the same figure as 1.0's version did.
- Figures that came out worse than release 1.0's, each with its cause in the run record Spare cells: the slice's power (+2.2%) and drop (+0.71 mV); the top's power (+7.4 mW, the four slices' share); the top's setup slack (-0.3 ps, a port budget into an output clock gate) and shift-mode hold slack (-2.6 ps, the slices' data into the output queues); the band's drop (+0.44 mV on VDD, still 0.6 mV inside its limit); the IR sums at the slices' cells (+0.8 mV); the top's SLVT share (23.3%, limit 25%); and the global route's overflow after repair (374 gcell edges over the adjusted capacity at the top, 24 at the slice, all with free tracks). No fix in the layout was found for them. The later trials in that record show that the slice's offset grid costs 3.8% of its wire and lifts its drop, but that the slice's power spreads over 88.6 to 91.3 mW across five layouts without following the wire, and that the top's routed ECO cannot lift the queue paths' hold.
- Mutants that survive the release bench are argued or proved equal, except the top's 91, which changes a commit's length by one cycle that the interface does not state, and the slice's 14 of the draw with seed 1, which differs only from a power-up state that sets its flag. The bench after the release (commit 87803ff) catches the latter.
- After the release, commit 6cce691 drops the slice's offset grid of spares and commit 7cdbe1a raises the top's ECO hold margin. Their layouts fix the slice's drop, the top's setup slack and its overflow, but they are not released; the run record Spare cells (Layouts after the release) gives their runs and figures, and why a clean-checkout ``make signoff`` of 6cce691 was begun and not completed.

Not run
-------

- The release checkout of 3a6b91e was not a fresh clone with an empty build folder, as the first cut's was: its build had been made in the same checkout by the stages of the commits since 6cce691, each redone where the content of its inputs changed. The CI dry run of 3a6b91e, from a fresh clone with an empty build folder, built the final databases and DEFs of both levels byte for byte equal to those that the release's runs judged, so the layouts come from the committed files alone.
- ``make draws`` and ``make drc-windows`` did not run again for this release. Of the other draws, only the slice's seed 1 ran, for its mutants, on the first cut's bench and again on the bench of 87803ff. Their DRC windows were judged on release 1.0's layout; on this release's layouts only the whole runs' own windows were judged.
- The ECO variants of the top (margin 10 ps, and the repair's settings for any gain and for the worst paths) ran the flow's ECO alone on a copy of the build, and no sign-off.
- The CI dry run of commit b687f81, from a clean clone with ``.ci/run`` and an empty HOME, ended with 12 passed and 1 failed after 2,501 s: the slack check read the top's final report at -15.4 ps (run record Spare cells, Threshold-voltage recovery). The CI dry run of commit 3a6b91e, in the same way, ended with 13 passed and 0 failed after 2,254 s; its slack check read the final reports of the one-corner sessions (slice +31.3 and +3.0 ps, top +0.8 and +9.5 ps). The commits after it change only records, documents, pictures and the figures in the reason of the IR row in ``signoff/pending``.
- For the first cut: the CI dry run of commit d9617bb, from a clean clone with ``.ci/run``, ended with 12 passed and 1 failed: the scan shift, for the reason given there. The CI dry run of commit 0bc9618, with the mended trace, ended with 13 passed and 0 failed in 30 minutes. The CI dry run of commit 1a2111e, after the first cut, failed the design check at both levels, because its bench had 15 runs against sign-off's limit of 12; commit 87803ff mends that. The CI dry run of commit 87803ff, from a clean clone with ``.ci/run`` and an empty HOME, ended with 13 passed and 0 failed in 35 minutes. The first cut's release runs used its own bench; the bench runs from the new start states ran on the main build of the same layouts, not in its release checkout.
