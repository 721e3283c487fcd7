Power of each slice copy
========================

The slice's power and IR sign-off read the activity of the copy that its bench entry names, ``dut.u_slice1`` in ``designs/ctu_slice.json``. The design review (R9) moved that entry off ``u_slice0``, which skips its header word, and asked for the power of every copy in the top's workload with the hottest one named. ``make slice-copy-power`` gives those figures on the routed slice that the slice's recorded sign-off run judged (the same final DEF).

The top's testbench runs the workload test at 0.714 ns with the routed slice netlist in all four copies, the kit's cell models and no cell delays. Each copy gets its own run, which dumps that copy's nets from the clock edge at which the first row is accepted until one period after the last of the 6,144 rows. The window runs from 8,923.215 ns to 13,310.031 ns, 6,144 cycles with one row in each, so the reset, APB set-up and commit before it (about 12,500 cycles) and the drain of the last block after it are left out. The testbench reported no error up to the end of the window in any of the four runs. Note that the banks are only written during the first 128 cycles of the window, because no block is complete for reading yet.

Each dump is read onto the routed slice database with its extracted parasitics at the typical corner (the kit's TT views of both flavours, and the banks' typical-only view without internal power), under the slice's func constraints at 714 ps. All 282,581 pins take their activity from the dump.

.. list-table::
   :header-rows: 1

   * - copy
     - total (mW)
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - pins annotated
   * - ``u_slice0``
     - 56.612
     - 23.871
     - 31.536
     - 1.205
     - 100%
   * - ``u_slice1`` (bench entry)
     - 69.914
     - 28.906
     - 39.804
     - 1.204
     - 100%
   * - ``u_slice2``
     - 69.919
     - 28.910
     - 39.805
     - 1.204
     - 100%
   * - ``u_slice3``
     - 69.914
     - 28.908
     - 39.802
     - 1.204
     - 100%

The totals include 1.24 mW of leakage and pin power from the banks' view. They leave out the specification's 2.6 mW a bank, which sign-off adds to every copy alike (20.8 mW for eight banks). All figures rest on the banks' typical-only view and are estimates.

Copies 1, 2 and 3 agree to within 0.01%. ``u_slice2`` is highest by 0.005 mW, which comes from the field data and not from more work. ``u_slice0`` draws 19.0% less, mostly in its combinational logic (37.8 mW against 48.5 mW), because its read set and lanes idle during the header word. The bench entry's ``u_slice1`` is 0.01% below the hottest copy, inside the 2% that the check allows, so the fix for R9 holds.

The check fails when the named copy is more than 2% below the hottest, when a copy has no figure or fewer than 95% of its pins annotated, and when a log or report is missing or cut short. Naming the cool copy makes it fail:

.. code-block:: text

   $ make slice-copy-power-summary COPY_POWER_NAMED=u_slice0
   copy power: named copy u_slice0 (override) is 19.03% below the hottest (limit 2%)
   copy power: FAIL named copy u_slice0 is 19.03% below the hottest u_slice2
   SLICE COPY POWER FAIL
   make: *** [tools/power.mk:80: slice-copy-power-summary] Error 1

It also fails on copies of the reports with ``u_slice2``'s power report cut at 300 characters and ``u_slice3``'s session log cut after 25 lines:

.. code-block:: text

   copy power: FAIL u_slice2: cannot parse .../u_slice2/power.json: JSONDecodeError('Expecting property name enclosed in double quotes: line 15 column 5 (char 300)')
   copy power: FAIL u_slice3: .../u_slice3/power.log has no completion line for u_slice3
   copy power: FAIL 2 of 4 copies have figures
   SLICE COPY POWER FAIL

Load of the IR sign-off
-----------------------

A single extra run of the same setup dumped ``u_slice1`` from time zero to the end of the test (13,420.79 ns) and gave 28.20 mW. The slice's recorded sign-off run gives 27.97 mW for the same part (its 48.77 mW less the 20.8 mW of bank figures), so the two methods agree to within 1%. That run reports a workload time of 13,420.79 ns and 654.5 nJ, so its power is the average over the whole test, in which rows stream for only 33% of the time. Over the streaming window ``u_slice1`` draws 90.7 mW with the bank figures, 1.86 times the load of the slice's IR run. Scaled linearly, that run's 0.53% static drop would have become about 0.98%, above the slice's 0.8% share.

Both levels' sign-off configurations now count power and IR over the window, from the figures ``workload_start_ns`` to ``workload_end_ns`` that the bench prints (8,923 to 13,420 ns). A sign-off run of the slice's power and IR checks on the same layout then gave 88.8 mW and a drop of 0.715% on VDD and 0.704% on VSS, under the 0.8% limit. The drop grows less than the power because the banks' 22.0 mW of specification power does not change with the window. These are estimates, since they rest on the banks' typical-only views.

Not checked
-----------

Glitch power is left out, because the simulation has no cell delays. Only the typical corner, one seed and the workload's fixed data were run. The top's own logic and the top's sign-off power were not examined. The simulation runs the routed clock tree with no delays. The testbench's checks passed through the window, so no race reached an output, but toggles that reach no output were not checked apart from that.
