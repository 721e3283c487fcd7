Release 1.2
===========

Release 1.2 is commit 9818d09. It is the first release of the repaired RTL: after release 1.1, the reverse bitmap-store hold and the core reset's crossing into the APB domain were repaired, each with a test that fails before the repair, and the top was laid out anew from synthesis (run record Bitmap-store hold and core reset crossing). The release holds the layouts of commit 444da02, unchanged: the commits since then change only documents, run records, the sign-off time-out (``patience``) and the reason text of the IR row in ``signoff/pending``. The slice's RTL and layout are those of release 1.1. The design is not signed off. The slice signs off, and the top's static IR drop at the slices stays open as a fault of the sign-off command, with the project's own check standing in. Every figure that rests on the typical-only memory views is an estimate.

Clean-checkout sign-off
-----------------------

The checkout of commit 9818d09 had a clean tree, and its build folder had been made by the same stages from commit 444da02 on, each stage redone where the content of its inputs changed. ``make top-final`` found every stage up to date. ``make signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` then ran the slice's whole run beside the slice's release run (below), and the slice's run ended SIGNOFF PASS, its last check after 3,318 s:

.. code-block:: text

   SIGNOFF PASS ctu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's whole run that followed did not finish. The machine's kernel stopped it for lack of memory 640 s in, with 13.3 GB in the sign-off process itself and several layout and simulation sessions of both runs beside it, so ``make signoff`` ended with exit 2 before the project's checks. It was not run again. The top's release run (below), which makes every check of the whole run and judges the release bars on top, stands in for it here: its figures are those of this release, and the project's checks read its folder (``build/release/scupper_ctu``) in place of the whole run's.

.. list-table::
   :header-rows: 1
   :widths: 30 17 18 17 18

   * - figure
     - ``ctu_slice`` 1.1
     - ``ctu_slice`` 1.2
     - ``scupper_ctu`` 1.1
     - ``scupper_ctu`` 1.2
   * - setup slack at SS, func
     - +31.2 ps
     - +31.2 ps
     - +0.5 ps
     - +1.9 ps
   * - hold slack at FF
     - +12.4 ps
     - +12.4 ps
     - +9.7 ps (func), +9.7 ps (shift)
     - +7.0 ps (func), +7.0 ps (shift)
   * - static IR drop at 1x, worst rail
     - 0.535% (3.74 mV, VDD); 3.31 mV on VSS
     - 0.535% (3.74 mV, VDD)
     - 15.7 mV (VDD) at ``u_slice1``'s centre, open as a fault of the command
     - 15.7 mV (VDD) and 15.4 mV (VSS) at ``u_slice1``'s centre, open as a fault of the command
   * - power on the workload's streaming window
     - 89.05 mW
     - 89.05 mW
     - 438.2 mW with the four slices
     - 437.3 mW with the four slices
   * - cells at synthesis
     - 45,914
     - 45,914
     - 50,558
     - 50,484
   * - cells as placed, with the spares
     - 59,468 (760 spares)
     - 59,468 (760 spares)
     - 82,280 (1,539 spares)
     - 81,720 (1,539 spares)
   * - wire length
     - 664,710 um
     - 664,709 um
     - 1,167,359 um
     - 1,142,028 um
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - DRC, judged markers
     - 0 in 44 of 216 windows
     - 0 in 44 of 216 windows
     - 0 in 266 of 1,326 windows
     - 0 in 266 of 1,326 windows
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
     - 99.8% and 99.6%
     - 99.8% and 99.6%
   * - mutants caught, all and control
     - 28 of 30 (1 more proved equal) and 20 of 20
     - 28 of 30 (1 more proved equal) and 20 of 20
     - 27 of 30 and 19 of 20
     - 27 of 30 and 19 of 20

The slice's figures are those of release 1.1, as its layout is. The top's are those of the runs of commit 444da02 (run record Bitmap-store hold and core reset crossing), on the same layout. The top's constraint audit passed in the release run after 6,757 s: ``sdc`` 22 items, ``exceptions`` 3, ``clocks`` 13 and ``constrained`` 19, with 82,572 timed endpoints and 24 exceptions. The mutants that survive at the top are 20, 28 and 29 of all and 91 of control, the same four as in release 1.0's record.

Release runs
------------

From the same checkout, each level ran ``signoff run signoff/NAME.toml --release -j 4`` with its own output folder (``build/release/NAME``). The slice's started beside ``make signoff`` and ended with exit 0 after 5,178 s. The top's started once the slice's whole run had ended, while the slice's release run was still going, and printed its verdict after 3 h 16 min, its last check (``drc``) ending at 11,801 s. The verdict lines, as printed:

.. code-block:: text

   SIGNOFF PASS ctu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL scupper_ctu (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, faults

At a release an open item fails. The top's static IR drop, the item that ``signoff/pending`` lists as a fault of the command, fails with its two items, as printed (the pending reason cut short):

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2916 s
           fail drop/VDD: 2.2397 % (at most 1.6), 15.7 mV at u_slice1 (189.132, 160.653) [open: tool: the grid analysis ...]
           fail drop/VSS: 2.2033 % (at most 1.6), 15.4 mV at u_slice1 (189.126, 159.981) [open: tool: the grid analysis ...]

This is the IR row tried again with sign-off version 1.6d: the figures are those of the runs of commit 444da02.

The top's ``record`` check fails on figures that the committed ``runs/signoff.csv`` does not hold, as printed:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints

Those rows come from the constraint audit, which ended in ERROR on a time-out in the whole run of commit 444da02 that wrote the csv, and the whole run of this checkout, which would have written them again, did not finish. Every figure that the csv does hold lies within 2% of the release run's. The four figures are 290 excepted endpoints, 24 exceptions, a longest maximum delay of 10.714 ns and 82,572 timed endpoints.

The ``record`` check compared each level with the committed ``runs/signoff.csv`` of commit 84ef312, which the whole runs of the same layouts wrote. The slice's whole run of this release, run with ``--record``, wrote the same figures again, so the checkout's csv stayed as committed.

Project checks
--------------

Each ran in the release checkout with a clean tree, beside or after the runs above. Those that read a sign-off run were pointed at the top's release run: ``make flat-timing FLAT_TOP_FILES=build/release/scupper_ctu``, ``make ir-feed IR_FEED_TOP_RUN=build/release/scupper_ctu`` and ``make worst-drop`` and ``make ir-report`` with ``IR_RUNS`` naming the slice's whole run and the top's release run. ``make targets``, ``make slice-copy-power``, ``make four-state`` and ``make scan-shift`` read no sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - check
     - result
   * - ``make targets``
     - 0 failed: channels 11.99 um (limit 12), SLVT 4.2% of the slice's and 2.3% of the top's cells with the spares (limit 25%), 2,168 stream pins on the south edge in the fabric's order
   * - ``make flat-timing``
     - PASS, worst +4.4 ps (func setup at SS), hold +6.1 ps at FF in func and shift; the paths that cross a slice boundary meet setup by 14.2 ps and hold by 6.1 ps (release 1.0: 32.4 ps; 1.1: 14.6 ps)
   * - ``make ir-feed``
     - PASS: the slices' worst landing reads 8.51 mV on VDD and 8.43 mV on VSS, and the band's worst cell (``clkbuf_leaf_12__019643_`` at 178.8, 3.5 um on VDD; ``clkbuf_leaf_17__019643_`` at 233.0, 3.2 um on VSS) 10.57 mV on VDD and 9.61 mV on VSS, against 11.2 mV
   * - ``make slice-copy-power``
     - PASS: ``u_slice1``, whose activity the slice's own run takes, is 0.01% below the hottest copy (``u_slice2``, 70.2 mW), against 2%
   * - ``make four-state``
     - PASS: no control output unknown in 400 cycles after reset, on the RTL and on the routed netlists
   * - ``make scan-shift``
     - PASS: the slice's 4 chains of 2,452 to 2,453 flops and the top's 24 of 2,413 to 2,453 flops at the ports, 1.6% apart (limit 10%)
   * - ``make worst-drop``
     - ran on the slice's whole run and the top's release run, exit 0
   * - capture timing (final report of the top's flow, layout of commit 444da02)
     - met: hold +10.6 ps in the core domain, +71.1 ps from APB to core and +71.7 ps from core to APB at FF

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

With each slice fed at its landings, the sums stay within 16.8 mV, with 4.5 mV to spare. With sign-off's centre-fed figure they exceed it by up to 2.6 mV. All are estimates.

Hand-off views
--------------

``make handoff TOP_SIGNOFF_OUT=build/release/scupper_ctu`` and ``make handoff-check`` ran in the release checkout after the runs above, with a clean tree, and ended with exit 0: ``handoff check: 12 reads passed``. Every view stage was up to date against the hand-off build of commit 84ef312, which holds the same layouts, so the files read are those that the integration notes describe. Each manifest names commit 9818d09 with a clean tree. Its sign-off line reads ``SIGNOFF PASS`` for the slice, from its whole run, and ``SIGNOFF FAIL`` for the top, from its release run, each on the GDS that the run judged. ``make ir-report`` then refreshed the tables and maps in ``runs/ir`` from the same two runs.

Known limitations
-----------------

- The memories have typical Liberty views only. They are timed at every corner with a 10% derate, and power and IR drop take the specification's 2.6 mW for each two-port bank and 1.8 mW for the schema store. Every power and IR figure is an estimate.
- The kit's extraction rules hold one model, so the SPEF of every corner carries the same values.
- The top's static IR drop at the slices stays open in sign-off, as a fault of the command, and ``make ir-feed`` stands in.
- No whole top run (``make signoff``) was made at this commit; the top's release run stands in for it (see Clean-checkout sign-off). Running the top's sign-off beside another sign-off run of either level can exceed the machine's 47 GB.
- Figures that are worse than release 1.0's, each with its cause in the run record Bitmap-store hold and core reset crossing: the top's hold (+7.0 ps at FF in both modes, against 6.7 in func and 9.6 in shift), the hold of the paths that cross a slice boundary (6.1 against 32.4 ps), the global route's overflow after repair (top 294 gcell edges against 15, slice 27 against 19, all with free tracks), the band's drop on VDD (10.57 against 10.16 mV), the slices' landings on VDD (8.51 against 8.38 mV) and the VDD sum (12.26 against 12.00 mV), and the slice's power (89.05 against 88.8 mW).
- The reference model drops the items of a slot that runs one block ahead where the interface uses them as items of the next block, so run-ahead traffic is checked row by row against the model's blocks but not by the model's own error check.
- The reset skew harness skews only the fall of ``rst_n`` during a ``STATUS`` read, and names internal registers.
- ``make draws`` and ``make drc-windows`` were not run on the top's new layout. The other draws of release 1.0's layout and the slice's seed 1 on release 1.1's are the last.
- Mutants that survive the release bench are argued or proved equal, except the top's 91, which changes a commit's length by one cycle that the interface does not state (release record Release 1.0).
- The spares are not yet used by any fix.
