Slice placement
===============

The slice's outline was derived from the synthesized area at 56% starting utilization, counting cells, the scan flops that replace the plain ones, port buffers, the eight banks and the taps (10,482 um2 in all). At the plan's aspect ratio this gives a core of 108.54 x 172.53 um and a die of 110.70 x 174.69 um. Utilization at the start of placement was 55.7%.

The first placement had both bank stacks flush with the north edge. Setup missed by 53.9 ps at SS, with 561 failing endpoints. The worst paths ran from the input buffer near the south pins to the banks at the far end of the stacks, 142 um away, and spent 350 ps in wires and repeaters.

The stacks were then centred in the core, with 16.6 um of rows below them and 17.05 um above. The same netlist missed by 27.0 ps, with 35 failing endpoints, which meets the trial's target of -36 ps.

.. list-table::
   :header-rows: 1

   * - floorplan
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - stacks flush north
     - -53.9
     - -7,675
     - 561
   * - stacks centred
     - -27.0
     - -242
     - 35

The remaining misses are control paths: the reverse dispatcher's first-row state into the input buffer (12 gates over 85 um), the pass sequencer's next-configuration logic (13 gates), and the lane selects with a fanout of up to 315 ps of buffering. Hold at FF is -0.6 ps on nine ``in_data`` port paths, before any hold repair. The four scan chains hold 2,452 or 2,453 flops each, and ``scan_en`` has a tree of 407 buffers with a largest fanout of 64.

Not run at this stage: clock tree, routing, IR and sign-off timing.
