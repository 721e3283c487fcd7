IR hot spots
============

Static IR drop is judged at 1x the workload's power, over its streaming window, against the share of the 3% limit that a 1.25x load leaves: 2.4% in all, 0.8% inside a slice from its M6 pins and 1.6% for the top from the bumps to the slices' pins and to its own cells, of the typical corner's 0.7 V. The memories' power is the specification's estimate (2.6 mW for each two-port bank, 1.8 mW for the schema store), so every figure here is an estimate. ``make ir-report`` rebuilds the tables and drop maps of ``runs/ir`` from each level's last whole run.

.. list-table::
   :header-rows: 1
   :widths: 14 22 26 20 18

   * - level
     - hot spot
     - fix
     - worst before
     - worst after
   * - slice
     - the four west banks of set A and the clock leaves beside the lane crossbars, on the M6 straps between two landings 20.4 um apart
     - M7 landings every 10.224 um a rail (run record Slice clock tree, routing and sign-off)
     - 0.715% (VSS), streaming power, commit 18ff805
     - 0.597% (VSS) at ``rebuffer10021``, a repair buffer beside the lanes, commit c224954
   * - top, slices' feed
     - sign-off feeds each slice's whole current down one column at its centre
     - none in the design: a fault of the command, with ``make ir-feed`` standing in (run record Top IR drop)
     - 15.6 mV at ``u_slice1``'s centre
     - 8.4 mV (VDD) and 8.5 mV (VSS) at the worst landing, drawn as the slice draws it
   * - top, band's south edge
     - the stream input registers, their hold cells and the clock leaves along y = 3.5 to 4 um, 50 um from the nearest bump of their rail
     - M5 straps every 2.7 um a rail instead of 5.4 um (run record Top IR drop)
     - 12.4 mV (VDD) at ``clkbuf_leaf_11__019643_``, commit c61d2b1
     - 10.2 mV (VDD) and 9.8 mV (VSS) at ``clkbuf_0__019643_`` (146.4, 3.5), commit 36c2252

The south edge's clock buffers draw 0.03 to 0.07 mW each against 1.8 mW for each 25 um of the strip, so spreading them would not move the drop. A shorter clock tree moved more hold cells onto the south edge and raised its drop, and was not kept. Both records give the twenty worst instances of each rail before and after each fix.
