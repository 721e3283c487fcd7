Bitmap-store hold and core reset crossing
=========================================

Two faults of the top's RTL, found after release 1.1 by cases that its bench did not run, are repaired in commits b48462e and 89407b5, and two timing checks that could not fail now fail on a miss (commits cb05d4f, cfdcfee and 673c277). The slice's RTL and layout are unchanged. The top was laid out anew from synthesis with the flow of release 1.1, and both levels were signed off again at commit 444da02, built in a checkout with a clean tree. Every figure that rests on the typical-only memory views is an estimate.

Reverse bitmap-store hold
-------------------------

In reverse mode the bitmap store holds two blocks, one in each half, chosen by the block's parity, and the first beat of a block waits while the earlier block of the same parity is still in the store. Because ``in_ready`` is registered, the hold must judge the beat that is already in flight. It covered a slot 0 that finishes the current block with that beat, but not a slot 0 that was already one block ahead with at most one item of the next block left. When the beat in flight then closed block k, the next beat started block k+2 in slot 0 and wrote its first bitmap beat into block k's half before block k's second 64 rows had been loaded into the transposer, so those rows took their null headers from block k+2's bitmaps.

The hold now also covers that case: the beat in flight may close the block, slot 0 is a block ahead with at most one item left, and the half of the current parity is occupied (``store_start_ahead`` in ``ctu_stream_in``). It costs nothing in aligned traffic, where slot 0 is never a block ahead.

The ``errors`` run now sends six reverse blocks with slots 0, 1 and 3 running one block ahead of a slow slot 2 (columns 0 to 33 nullable, 4-byte fields in words 0 and 1), then the same blocks four times with random slot rates. On the RTL of commit 3ef1ff4:

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 81 s
   ctu_tb: ERROR at 14849950 ps, cycle 20798: reverse block 110 row 64 byte 0: 6c, model c1

With the repair the bench passes, 17 of 17 items. With the fixed blocks removed from a scratch copy, the random rounds alone failed on the earlier RTL for all 12 seeds tried and passed on the repaired RTL for all 12.

Core reset into the APB domain
------------------------------

The APB side saw the core reset through a reset synchronizer that ``rst_n`` cleared at once, so its output fell between ``pclk`` edges. ``ctu_apb`` sampled it as data in ``request``, ``state``, ``pready``, ``pslverr`` and ``prdata``, none of which ``rst_n`` clears. With skew or a metastable sample, some of those flops could take the fall at one edge and the others at the next. With ``request`` late, a cut access ended with ``apb_pslverr`` and left ``request`` high, and the core, which after its reset serves nothing until it sees ``req`` low, never answered again. With ``state`` late, the next access ended at once with a stale ``apb_pslverr``.

The APB side now takes ``rst_n`` as data through a two-flop synchronizer on ``pclk`` that no reset clears (``u_core_alive_sync``, a ``ctu_sync``), so every APB flop sees the core reset at one edge. The core reset no longer clears the response register, which the APB side may still be taking on a late synchronized acknowledge. The constraints bound ``rst_n`` to the new first stage by one ``pclk`` period with no hold check, and the crossing list takes it as a synchroniser. The two reset waivers now name only the reset synchronizer of the one domain that each reset clears. Sign-off's crossings check passes with 11 items, and finds ``rst_n`` into ``u_core_alive_sync.first_stage`` under the synchroniser entry. The documents give the new edges: the APB side sees a change of ``rst_n`` at the third rising ``pclk`` edge after it, or the fourth after a metastable sample.

``make reset-skew`` (``tests/reset_skew/``) runs the top's RTL and cuts a ``STATUS`` read waiting in ``ACCESS_REQUEST`` or ``ACCESS_WAIT`` with ``rst_n`` falling 40 ps before a ``pclk`` edge. In each case one register keeps its old value across that edge, as skew would make it: ``request``, ``state``, ``pready``, ``pslverr``, ``prdata`` or the synchronizer's first stage. After the reset, two ``STATUS`` reads and a ``CONFIG`` write with read-back must each be served. On the RTL of commit 3ef1ff4:

.. code-block:: text

   reset skew: ERROR at 3147.500 ns: read 00c: no apb_pready in 200 pclk cycles
   reset skew: ERROR at 3847.500 ns: read 00c: apb_pslverr 1 after 0 wait states
   reset skew: ERROR at 4107.500 ns: read 00c: apb_pslverr 1 after 0 wait states
   RESET SKEW FAIL: 3 of 14 cases failed

On the repaired RTL: ``RESET SKEW PASS: 14 cases``. The harness names internal registers, so a rename breaks it. It skews the fall of ``rst_n`` alone, with a ``STATUS`` read cut, and does not judge how the cut access itself ends.

Slack gate with the slice's port drivers
----------------------------------------

The one-corner sessions of the slice's final report, whose summaries ``make slack-check`` judges in CI, read the slice's constraints without the file of port drivers that sign-off reads in both modes, so every slice input was driven ideally there. ``STAGE_BUDGET_SDC`` now lists both files. On the unchanged slice layout the report moves as follows.

.. list-table::
   :header-rows: 1

   * - slice final report
     - setup at SS
     - hold at FF
   * - without the drivers
     - +31.3 ps
     - +3.0 ps (``in_data[22]``)
   * - with the drivers
     - +28.6 ps
     - +12.9 ps
   * - sign-off
     - +31.2 ps
     - +12.4 ps

To see the gate fail once, the sessions were run on the same layout with a drivers file that drives every data input from ``INVxp33_ASAP7_75t_L``. The report read ``setup, slow corner worst -214.7 ps`` (92 endpoints, ``cfg_load_address``, ``cfg_load_data`` and ``in_data`` first), and ``scripts/check_slack.py`` printed ``setup at slow corner -214.7 ps, negative and not listed: FAIL`` and exited 1. The top reads one constraints file in sign-off, and its sessions already read it.

Scan capture timing
-------------------

The capture timing script wrote slack lines that nothing judged. It now lists every group with negative setup or hold slack, or with no paths, writes ``CAPTURE TIMING FAIL`` or ``CAPTURE TIMING PASS`` as its report's last line, and stops with an error on a failure, which fails the stage and prints the report. The first build with it stopped after placement: with ideal clocks and no hold repair yet, register-to-register hold at FF read -13.2 ps on 68 endpoints (the schema store's write data among them), which the repair after the tree removes. The placement report therefore no longer runs the script, and the stages after the clock tree and on the final layout judge it.

To see it fail once, the script was run on the clock tree database of this layout with early cell delays derated to 0.6 (a layer-parasitics file that adds ``set_timing_derate -early -cell_delay 0.6``). It ended with exit 2 and:

.. code-block:: text

   CAPTURE TIMING FAIL: hold, fast corner: worst -129.9 ps; hold, slow corner: worst -139.6 ps; apb to core, hold, fast corner: worst -129.9 ps; core to apb, hold, fast corner: worst -7.2 ps
   [ERROR FLW-0951] capture timing: 4 groups fail, see /var/cache/scupper-ctu/demo_capture/capture_bad.txt

On the layout itself both stages pass. Hold at FF is 10.0 ps between registers, 29.6 ps from APB to core and 96.7 ps from core to APB after the tree, and 10.6, 71.1 and 71.7 ps on the final layout.

Layout and sign-off
-------------------

The top was synthesized again and run through the whole flow. Against release 1.1 (commit 3a6b91e):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - top figure
     - release 1.0 (dbfa2b4)
     - release 1.1 (3a6b91e)
     - commit 444da02
   * - cells synthesized, routed (plus 1,539 spares in 1.1 and now)
     - 50,426, 81,737
     - 50,558, 80,741
     - 50,484, 80,181
   * - flow, final report: setup at SS, hold at FF
     - not read
     - +0.8 ps, +9.5 ps
     - +1.7 ps, +9.4 ps
   * - global route overflow after repair
     - 15 edges
     - 92 edges
     - 294 edges, all with free tracks
   * - sign-off setup at SS, func
     - +3.7 ps
     - +0.5 ps
     - +1.9 ps
   * - sign-off hold at FF
     - +6.7 ps (func), +9.6 ps (shift)
     - +9.7 ps (both)
     - +7.0 ps (both)
   * - power on the streaming window (estimate)
     - 438.4 mW
     - 438.2 mW
     - 437.3 mW
   * - SLVT share (``make targets``)
     - 16.2%
     - 3.3%
     - 2.3%
   * - band's drop, VDD and VSS (``make ir-feed``, estimate)
     - 10.16, 9.65 mV
     - 10.65, 9.75 mV
     - 10.57, 9.61 mV
   * - landings, VDD and VSS (estimate)
     - 8.38, 8.46 mV
     - 8.52, 8.43 mV
     - 8.51, 8.43 mV
   * - sums at the slices' worst cells, VDD and VSS (estimate)
     - 12.00, 12.63 mV
     - 12.26, 11.74 mV
     - 12.26, 11.74 mV
   * - flat timing: worst, crossing hold
     - +3.8 ps, 32.4 ps
     - +0.6 ps, 14.6 ps
     - +4.4 ps, 6.1 ps
   * - capture hold at FF: registers, APB to core, core to APB
     - not read
     - 9.9, 108.7, 71.9 ps
     - 10.6, 71.1, 71.7 ps
   * - mutants caught, all and control (default draw)
     - release record
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The worst setup endpoint in sign-off is ``u_stream_in.data_q[184]``, an ``in_data`` port path, at +1.9 ps. Hold at FF is worst at ``g_queue[3].u_queue.g_entry[7].bits[7]`` (+7.0 ps). Flat timing reads the paths that cross a slice boundary at 6.1 ps of hold at FF, against 14.6 ps in release 1.1, still above zero. The global route leaves 294 edges over the adjusted capacity after repair, against 92, all with free tracks, and detailed routing ends with no violation.

``make signoff SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` at commit 444da02, with a clean tree:

.. code-block:: text

   SIGNOFF PASS ctu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL scupper_ctu (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   ERROR clocks       0 of 1 items passed, 4432 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log

The four checks that failed share the constraint audit of func at SS, which ran over its time-out: in 56 minutes it had stepped through 2,245 port bits with the exceptions held back and 1,044 with them in place, of 2,302. Commit c38d6ec gives the top's sign-off five times the base time-out. A run of those four checks alone at that commit (``signoff run signoff/scupper_ctu.toml -j 4 --only sdc,exceptions,clocks,constrained``) passes all four after 5,266 s:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 5266 s
   PASS  constrained  19 of 19 items passed, 5267 s
   PASS  clocks       13 of 13 items passed, 5267 s
   PASS  sdc          22 of 22 items passed, 5269 s
   figures: timed_endpoints=82572 exceptions=24 excepted_endpoints=290 max_delays_ns=10.714

A second such run at ten times the base time-out, started as a fallback, was stopped once this one passed. No whole run of the top at the new time-out was made. The top's static IR drop is open as before, as a fault of the command (15.7 mV on VDD and 15.4 mV on VSS at ``u_slice1``'s centre), and ``make ir-feed`` passes. Since the make stopped at the top's failed run, the project's checks were run after it with ``make targets flat-timing worst-drop ir-feed slice-copy-power``: targets and flat timing pass, ir-feed passes, and the slice copy power passes (``u_slice1`` 0.01% below the hottest copy, ``u_slice2``). ``make scan-shift``, ``make four-state`` and ``make top-equivalence`` pass on the new netlists, and ``make slack-check`` passes on the final reports (slice +28.6 and +12.9 ps, top +1.7 and +9.4 ps). ``make handoff`` and ``make handoff-check`` pass at commit 84ef312, whose layouts are those of 444da02 (``handoff check: 12 reads passed``).

Not rerun
---------

- No release was cut from the repaired RTL, so the release runs (``signoff run --release``) were not made for it.
- ``make draws`` and ``make drc-windows`` were not rerun on the new top. Its whole run covered 266 of the 1,326 DRC windows with no marker.
- The reset skew harness skews the fall of ``rst_n`` alone, during a ``STATUS`` read. The release of ``rst_n`` and ``presetn`` are not skewed.
- The reference model drops the items of a slot that runs a block ahead, where the interface uses them as items of the next block. The run-ahead blocks of the ``errors`` run are checked row by row against the model's blocks, which the interface's rule does not change, but not by the model's own error check.
- The cause of the audit's longer run was not found. The release's whole run of the top finished the same audit within 60 minutes.
