Workload toggle rates
=====================

The power-virus rows first alternated 0x55 and 0xAA from row to row. A read fetches word c of rows 4m to 4m+3, and the unskew puts row 4m+j in position j, so every position held the same byte in every read. The read register and the lanes' crossbar inputs then never switched, while the write side switched on every row, and IR sign-off would have missed the real hot spots next to the banks.

The workload now flips each row's polarity with row bit 0 XOR row bit 2. Position j of read m then holds polarity j[0] XOR m[0], so every bit of the read register changes on every read. Writes keep switching on six of every eight rows. No polarity rule can make both sides switch on every cycle: a write side that flips on every row fixes each read position's polarity.

``make toggle-probe`` runs the workload in the simulator with a probe on slice 1's read register and input register and counts bit changes per bit and per cycle while rows stream in (commit of this record).

.. list-table::
   :header-rows: 1

   * - row pattern
     - read register
     - input register
     - bench
   * - polarity row[0] XOR row[2] (used)
     - 1.000
     - 0.750
     - pass
   * - polarity row[0] (scratch copy of the bench)
     - 0.000
     - 1.000
     - fails, as its data differ from the model's

The target fails when the read register's rate falls under 0.9, and did so on the scratch copy with the plain pattern. The crossbar outputs and the lanes' windows were not probed; they follow the read register in the workload, since every lane takes a field of every read.
