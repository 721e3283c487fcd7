Slice lane count
================

The lane count L sets the slice's size. The slice was synthesized at the slow corner (LVT and SLVT) at every L from 1 to 4 before the floorplan was drawn, with the banks as black boxes and a 714 ps clock.

.. list-table::
   :header-rows: 1

   * - L
     - cells with banks
     - without buffers
     - flip-flops
     - clock gates
     - area (um2)
   * - 1
     - 29,495
     - 29,490
     - 8,048
     - 87
     - 6,366
   * - 2
     - 40,209
     - 39,585
     - 8,882
     - 152
     - 7,575
   * - 3
     - 53,769
     - 52,828
     - 9,705
     - 217
     - 8,858
   * - 4
     - 67,810
     - 66,986
     - 10,533
     - 282
     - 10,153

L = 3 comes nearest to the planned 56,000 cells, so the plan's figure stands. The flow's own synthesis of the same RTL at higher effort (commit 508d008, ``make slice-synth``) gave 45,914 cells without the banks, 9,809 flip-flops and 217 clock gates, 6.4% of them SLVT. The count grows to 52,075 cells at placement, with the scan flops, port buffers, the scan enable tree and timing repair.

At a 620 ps target the whole slice missed by only 24 ps in the synthesis estimate. The worst paths then were control paths (the reverse dispatcher's first-row update, the pass sequencer's next-pass lookup and the read engine's reads-left counter), not the crossbars.
