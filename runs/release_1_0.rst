Release 1.0
===========

Release 1.0 is commit dbfa2b4. It holds the layout of commit 36c2252, unchanged: the commits since then add tests, checks and documents, and no RTL, constraint, floorplan, grid or flow setting. The design is not signed off. The slice signs off, and the top's static IR drop at the slices stays open as a fault of the sign-off command, with the project's own check standing in. Every figure that rests on the typical-only memory views is an estimate.

Clean-checkout sign-off
-----------------------

A clean clone of commit dbfa2b4 with an empty build folder ran ``make signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record``, which builds both levels to GDS, runs the whole sign-off of each and then the project's own checks. The flow stages of both levels took 13 minutes together. In that first call the slice's whole run passed, and the top's whole run was killed after 549 s, when the machine ran out of memory: the other draws' mutant runs shared it, and the disk filled at the same time. ``make signoff`` then ran again in the same checkout. Every flow stage was up to date, and it ran both whole runs and the project's checks again, ending with exit 0 after 5,625 s (1 h 34 min: the slice's run about 28 minutes, the top's 3,515 s, the checks about 7 minutes). The figures below come from that second call. Its verdict lines, as printed:

.. code-block:: text

   SIGNOFF PASS ctu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN scupper_ctu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``ctu_slice``
     - ``scupper_ctu``
   * - setup slack at SS, func
     - +30.4 ps
     - +3.7 ps
   * - hold slack at FF
     - +11.4 ps
     - +6.7 ps (func), +9.6 ps (shift)
   * - static IR drop at 1x, worst rail
     - 0.597% (4.18 mV, VSS), limit 0.8%
     - 2.234% (15.6 mV, VDD) at ``u_slice1``'s centre, limit 1.6%, open as a fault of the command
   * - power on the workload's streaming window
     - 88.8 mW
     - 438.4 mW with the four slices
   * - cells at synthesis and as placed
     - 45,914 and 58,194
     - 50,426 and 81,737
   * - die area
     - 19,338 um2
     - 125,561 um2
   * - DRC, judged markers
     - 0 in 44 of 216 windows
     - 0 in 266 of 1,326 windows
   * - router violations
     - 0
     - 0
   * - coverage, lines and branches
     - 100% and 100%
     - 99.8% and 99.6%
   * - mutants caught, all and control
     - 28 of 30 (1 more proved equal) and 20 of 20
     - 27 of 30 and 19 of 20
   * - bench: rows per cycle, first chunk latency
     - 1.000; 12 cycles in the workload, 19 at worst
     - the same bench

The release build's layout is that of commit 36c2252 at both levels: the DEFs have the SHA-256 of that build, and the GDS files are equal record by record apart from their date stamps (``scripts/gds_compare.py``).

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - check
     - result
   * - ``make targets``
     - 0 failed: channels 11.99 um (limit 12), SLVT 16.6% of the slice's and 16.2% of the top's cells (limit 25%), 2,168 stream pins on the south edge in the fabric's order
   * - ``make flat-timing``
     - PASS, worst +3.8 ps: func setup +3.8 ps at SS and hold +6.6 ps at FF, shift hold +9.6 ps at FF; the paths that cross a slice boundary meet setup by 92.6 ps and hold by 32.4 ps
   * - ``make ir-feed``
     - PASS: the slices' worst landing reads 8.38 mV on VDD and 8.46 mV on VSS, and the band's worst cell (``clkbuf_0__019643_`` at 146.4, 3.5 um) 10.16 and 9.65 mV, against 11.2 mV
   * - ``make slice-copy-power``
     - PASS: ``u_slice1``, whose activity the slice's own run takes, is 0.01% below the hottest copy (``u_slice2``, 69.9 mW), against 2%

IR budget at the slices' worst cells
------------------------------------

The specification shares the 3% at 1.25 times the workload's power between the levels, which is 2.4% (16.8 mV) at the workload's own power: 1.6% for the top and 0.8% for the slice. Their drops add at the slices' cells. The sum below takes the top's worst drop at a slice landing (``make ir-feed``) and the slice's own worst cell (the slice's whole run), although the two need not lie over one another, so the sum bounds the drop from above. The second sum takes sign-off's own figure at the slices' centres instead, where its grid analysis feeds the whole slice down one column.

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
     - 3.61 mV
     - 8.38 mV
     - 12.00 mV (1.71%)
     - 15.64 mV
     - 19.25 mV (2.75%)
   * - VSS
     - 4.18 mV
     - 8.46 mV
     - 12.63 mV (1.80%)
     - 15.39 mV
     - 19.57 mV (2.80%)

With each slice fed at its landings, the sums stay within the 2.4% (16.8 mV) of the two shares, with 4.2 mV to spare. With sign-off's centre-fed figure they exceed it by up to 2.8 mV. ``make ir-feed`` prints this table and fails when a landing sum exceeds the two shares; it was shown failing on a slice report given a drop of 10.5 mV. The slice's figures come from its whole run and the top's from ``make ir-feed`` and the top's whole run, all of the second call above. All are estimates.

Release runs
------------

From the same checkout, after ``make signoff``, each level ran ``signoff run signoff/NAME.toml --release`` with its own output folder (``build/release/NAME``).

The slice's release run (``-j 4``) ended with exit 0 after 2,200 s, and the top's (``-j 8``) with exit 1 after 3,452 s. A first attempt of the top's was killed for memory after 358 s, beside the top's whole run, and it ran again once that run had ended. The verdict lines, as printed:

.. code-block:: text

   SIGNOFF PASS ctu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL scupper_ctu (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

At a release an open item fails, and the top's only failing check is its static IR drop, the item that ``signoff/pending`` lists as a fault of the command. Its two items, as printed (the pending reason cut short):

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1486 s
           fail drop/VDD: 2.2344 % (at most 1.6), 15.6 mV at u_slice1 (189.132, 160.653) [open: tool: the grid analysis ...]
           fail drop/VSS: 2.1984 % (at most 1.6), 15.4 mV at u_slice1 (189.126, 159.981) [open: tool: the grid analysis ...]

Every other check of both levels passes at the release bars, the ``record`` check included (19 and 20 figures within 2% of ``runs/signoff.csv``). The release runs name nothing at the slice and nothing at the top besides that row, so they bring no new finding. No ``[[fault]]`` entry is listed, so no release-only fault ran.

Other draws
-----------

Sign-off judges DRC on a sample of windows and mutants on a drawn sample. ``make draws`` runs ``signoff run signoff/NAME.toml --only drc,mutants --seed N`` for seeds 1 to 3 at each level, each with its own output folder. They ran on the build of commit 36c2252, whose layout is the release's as above, and first with the bench of commit 5c0db77. ``make drc-windows`` places each run's windows on the die's window grid.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - run
     - DRC
     - windows
     - new windows
     - markers judged
     - stock-rule markers, not judged
   * - slice, main draw
     - pass
     - 44 of 216
     - 44
     - 0
     - 40,405
   * - slice, seed 1
     - pass
     - 44 of 216
     - 32
     - 0
     - 39,003
   * - slice, seed 2
     - pass
     - 44 of 216
     - 34
     - 0
     - 38,129
   * - slice, seed 3
     - pass
     - 44 of 216
     - 18
     - 0
     - 40,021
   * - top, main draw
     - pass
     - 266 of 1326
     - 266
     - 0
     - 364,797
   * - top, seed 1
     - pass
     - 266 of 1326
     - 87
     - 0
     - 367,332
   * - top, seed 2
     - pass
     - 266 of 1326
     - 62
     - 0
     - 366,806
   * - top, seed 3
     - pass
     - 266 of 1326
     - 41
     - 0
     - 369,821

Together the four runs of each level covered 128 of the slice's 216 windows (59.3%) and 456 of the top's 1,326 (34.4%). The top's own draw favours the band, where its cells are, and touches the slices' area only where top wires cross it, since the slices' layout is judged in their own runs. No window at either level holds a judged marker. Map of the covered windows, north up (A is the main draw, B to D seeds 1 to 3; the letter is the first run that covered the window):

.. code-block:: text

   slice, 12 x 18 windows of 9.22 x 9.71 um

     .C.BCB.CA.DC
     .C..CAABAAC.
     ..A.C.D.BCAA
     .BA..CCDCBAD
     ..D.BA.BD.AC
     .CB...ACBDDA
     .....DB..DAB
     .....C.ABCC.
     ..C.AC.CC.CB
     .CBA.CA.A.CA
     .C..AA.BCAA.
     .B...A.A.BB.
     .DD..AAAC.DC
     .BA.BBBA..BA
     .BC..B.CABDA
     ...BAA.BBDCB
     AB.DA...DA..
     ...AAC.ADA..

   top, 51 x 26 windows of 9.83 x 9.64 um

     ..ACDD.......................B.....AA...BC......C..
     .........C..................AA.................D...
     ..B..................D.B....C..........DDB.....A...
     .........AB.......B...BA...A....D............C...AB
     .D.........ADB..BC...C....B................C....DB.
     ....C..D...........C..D..............A....C......A.
     .....DC.............BD................A.B.......B..
     .......C.......A................B....A.............
     .C......B...D...................C..CB..B......D....
     ......C.D...........D.......A......................
     .C.........D....C..................D.....D.........
     .........DA.A.......AA.CB...........B............B.
     B.......CA....A........BCA.........................
     .D.....D....A...A..ACD.............................
     .......A..............D..C.....B...........A.......
     ..D......................D..........B...C..B.......
     ......A..........A..A......C..D....................
     .............A.....C.D..........CC...............B.
     ...AAADB..ACAAAAABAABAABABCCAAACAAAAABBAAAAAACDD...
     A........DAAAAAAAAAAAAA.CB.AAAAAAAAAABABC..DA.....C
     A.C.CCA..AAABACAAAACACDA.ACABBBBABAAAABAA.ABDAC....
     .DA.AABBBAAAAAAAAAABABABACACABBAAAAAACAAAAAAABAA...
     ..A.AC.AAAABAAACAABAAAABB.CDAAAAAAABAABBABBBAAB....
     ..A..BABCAABAAAAAAABAAAACAAAABAAAAABAABAB.AAAAA....
     C....B.A.BAAAACAAAAAAAABAAAAAAAAAAAAAAAAC.CDBAA.AB.
     A...CAAAAAAAAAABAAABAABAAAAAAACBAAAACAABBACDBAA....

Mutants
~~~~~~~

The draws with seeds 1 to 3 first ran with the bench of commit 5c0db77 and left survivors at both levels. Each got a better test, a proof, or an argument, as below. The mutant check of each draw then ran again with the release bench (``--only mutants --seed N``, from a checkout of the release commit).

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - draw
     - bench of commit 5c0db77
     - release bench
     - survivors of the release bench
   * - slice, seed 1
     - 26 of 30 and 19 of 20
     - 27 of 30 and 20 of 20
     - 14, 23, 25
   * - slice, seed 2
     - 29 of 30 and 19 of 20 (1 more proved equal in each)
     - the same
     - 24, 103
   * - slice, seed 3
     - 26 of 30 (1 proved equal) and 17 of 20
     - 27 of 30 (1 proved equal) and 18 of 20
     - 19, 28, 29, 98, 102
   * - top, seed 1
     - 28 of 30 and 19 of 20
     - 29 of 30 and 20 of 20
     - 9
   * - top, seed 2
     - 28 of 30 (2 proved equal, 1 set aside as a memory address bit) and 20 of 20
     - 29 of 30 (2 proved equal, 1 set aside) and 20 of 20
     - 15
   * - top, seed 3
     - 28 of 30 and 19 of 20
     - 29 of 30 and 19 of 20
     - 5, 104
   * - slice, main draw
     - 27 of 30 (1 proved equal) and 20 of 20, commit 36c2252
     - 28 of 30 (1 proved equal) and 20 of 20
     - 21, 28
   * - top, main draw
     - 27 of 30 and 18 of 20, commit 36c2252
     - 27 of 30 and 19 of 20
     - 20, 28, 29, 91

What answers each survivor of the first runs:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - draw, mutant
     - change
     - answer
   * - slice main, 3
     - a field whose mask holds only byte 3 dropped from the field table
     - caught by ``forward`` (one-byte field in every slot of slices 1 and 2)
   * - slice main, 21 and 28
     - a reverse row's tag bits in the slice's output queue
     - equal at the top's ports by argument, backed by a probe: the top sends its own row tag in reverse mode, and no queue entry written in reverse mode leaves in forward mode, since a commit waits for every receive queue to empty
   * - top main, 20
     - one bank's write clock inverted
     - equal by argument, backed by the bank wrapper's assertion: the write moves half a cycle earlier, which shows only in a read of the same address in the same cycle, and the assertion, live in every run, shows that none is issued
   * - top main, 28 and 29
     - a lane's select half compared without offset bit 0, and one stray gather byte
     - equal, proved by k-induction (``make lane-proof``, 25.5 minutes, passed on commit 331edc1)
   * - top main, 91
     - ``!input_ready`` dropped from the commit's drain condition
     - stays. It is not equal to the design: a commit that starts while ``in_ready`` is high and no row is offered ends one cycle sooner. The interface gives no commit length, so no test at the ports can tell the two apart
   * - top main, 101
     - ``apb_prdata`` cleared between accesses
     - caught by the bench's hold check on ``apb_prdata``, which the interface now states
   * - slice s1, 14
     - the read engine's writer-open flag keeps its value through reset
     - stays. It shows only from a start state that the top never leaves a slice in after its reset: the check of ``STATUS.idle`` after reset in ``reset_minimum`` catches it from 7 of 12 random start states, and in the four-state simulator, but not from the start state of the draw's run
   * - slice s1, 23 and 25
     - lane 1 gathers one more window byte
     - equal by argument, backed by a probe: the stray byte lies outside the access, and the lane rewrites it before that half leaves as a chunk (4,399 forward chunks of lane 1 checked). The lane proof (``make lane-proof``) makes the same claim for one stray byte
   * - slice s1, 26
     - a field table bit stuck at 1
     - caught by ``reverse`` (one-byte field in every slot of slice 1)
   * - slice s1, 108
     - input buffer entry 5 written without a push
     - caught by ``reverse``
   * - slice s2, 24
     - bit 6 of the reverse read-out count stuck at 1
     - equal: the top uses the release flag only in forward mode, and the mode changes only after the engine has been disabled, which clears the count. The property was proved by k-induction outside the repository
   * - slice s2, 103
     - the slice's error flag not reset
     - equal by argument, backed by a probe: the flag differs only in the slice's first reset cycle, while the top is still in reset for at least 8 cycles
   * - slice s3, 2
     - a field with a valid bit and an empty mask
     - caught by ``reverse``
   * - slice s3, 19
     - the dispatcher clears lane 2's row remainder early
     - equal by argument, backed by a probe: the next move clears it anyway, and nothing reads it in between (3,059 early clears)
   * - slice s3, 28
     - lane 2's idle flag ignores its second held half
     - equal by argument, backed by a probe: while lane 2 holds that half, another term already keeps the slice busy (295,356 cycles agreed)
   * - slice s3, 29
     - lane 2 never gathers byte 29
     - equal by argument, backed by a probe: byte 29 needs an 8-byte field, and lane 2 serves a word's third field, which is at most 6 bytes (10,037 lane 2 reads)
   * - slice s3, 98
     - the issued word is captured in every cycle
     - equal: every column write finds the word of its issue cycle, proved by k-induction outside the repository
   * - slice s3, 102
     - the dispatcher's drop without its active term
     - equal by argument, backed by a probe: the top never delivers a reverse item to a slice without fields (63,495 reverse cycles)
   * - slice s3, 104
     - the next read-out set inverted
     - caught by ``reverse``
   * - top s1, 9
     - the APB staging of ``CONFIG.mode`` in the access-end state
     - equal: under the APB rules that state always sees ``psel`` and ``penable`` high; proved by property-directed reachability outside the repository
   * - top s1, 24
     - the APB reset synchronizer's first stage stuck at 1
     - caught by ``reset_minimum`` (one wait state for the first access after ``presetn``)
   * - top s1, 91
     - slice 0 writes a row whether or not one is free
     - caught by ``release`` (slice 0 alone with a stall late in a block)
   * - top s2, 4
     - a slot counter bit in slice 0's pass sequencer
     - caught by ``roundtrip`` (fields in slots 6 and 7 behind fewer than four others)
   * - top s2, 15
     - slice 0's idle flag without its input and engine terms
     - equal by argument, backed by a probe: while slice 0 holds a row or chunk, the top's own idle terms or the other slices keep ``STATUS.idle`` and the drain condition low
   * - top s3, 5
     - the null path pushes a beat end without a valid response
     - equal: a beat end comes only with a valid response, proved by k-induction outside the repository
   * - top s3, 14
     - the core-alive synchronizer's first stage stuck at 1
     - caught by ``reset_core`` (an access set up in the first ``pclk`` cycle after ``rst_n`` rises fails)
   * - top s3, 104
     - slice 1's row-last flag with its enable inverted
     - equal by argument, backed by a probe: in reverse mode the top takes ``out_last`` from its own row counter, and no slice row leaves in forward mode

The proofs named "outside the repository" were run on copies of one module with the mutation and assumptions written in, and they are not kept, so they cannot be repeated from this checkout. The arguments backed by a probe rest on checkers bound into the RTL for all twelve runs; a probe is a simulation, not a proof.

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` ran in the release checkout after ``make signoff`` and ended with exit 0 after 150 s: ``handoff check: 12 reads passed``. Each manifest names commit dbfa2b4 with a clean tree. The hand-off GDS of each level has the SHA-256 of the GDS that its whole sign-off run judged (top ``68f9dd59...``, slice ``28b9b709...``), and the manifest's sign-off line reads ``SIGNOFF OPEN`` for the top and ``SIGNOFF PASS`` for the slice, on that GDS. The read-back figures, with paths taken out, are line for line those of the hand-off build of commit 36c2252 that the integration notes quoted, and the notes now name this build.

Known limitations
-----------------

- The memories have typical Liberty views only. They are timed at every corner with a 10% derate, and power and IR drop take the specification's 2.6 mW for each two-port bank and 1.8 mW for the schema store. Every power and IR figure is an estimate.
- The kit's extraction rules hold one model, so the SPEF of every corner carries the same values.
- The top's own logic is 50,426 cells at synthesis and 81,737 as routed, against the plan's first estimate of 30,000 and within the specification's corrected size of 100,000.
- The top's clock tree inserts about 650 ps at SS. A shorter tree was tried and not kept, because it moved hold cells onto the band's south edge and brought its drop to within 0.1 mV of the limit (run record Top IR drop).
- The top's static IR drop at the slices stays open in sign-off, as a fault of the command, and ``make ir-feed`` stands in.
- Mutants that survive the release bench, each with its answer above: in the main draws, the slice's 21 and 28 and the top's 20, argued equal, and the top's 91, which changes a commit's length by one cycle that the interface does not state; in the other draws, the slice's 14 (seen only from some start states), 23, 25, 24, 103, 19, 28, 29, 98 and 102, and the top's 9, all argued or proved equal outside the repository, and the top's 15, 5 and 104.

Not run
-------

- The first attempt at the top's second draw runs (seed 2, then 3) was killed when the machine ran out of memory beside the release's whole runs. Both ran again, one at a time, after the top's whole run had ended.
- The output folders of the draws' second runs (slice seeds 1 to 3, top seed 1) were deleted to free the disk, after their counts and survivors had been read from their reports. Their printed logs, with the verdict lines and survivors, remain in the build folder of that checkout.
- The proofs marked "outside the repository" and the probes are not kept, so they cannot be repeated from this checkout. Only the lane proof is (``make lane-proof``).
- The DRC of the other draws judged the layout of commit 36c2252, whose GDS equals the release's apart from its date stamps; the release build's own whole runs judged the main draw again, with the same result.
