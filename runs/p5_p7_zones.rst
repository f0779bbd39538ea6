P5 to P7: choosing ZONES
========================

The specification asks for about 50,000 placed cells and lets ZONES take any value from 2 to 8 once trial synthesis gives the area. The first synthesis, at ZONES = 4 and before the Booth and operand changes, counted 45,268 cells, and its placement (P1) 51,576. With the flow and RTL of P5 (worst slack -39.1 ps) we placed ZONES = 2, 3 and 4 from the same commits.

.. list-table::
   :header-rows: 1

   * - Run
     - ZONES
     - Synthesized cells
     - Placed cells
     - Distance from 50,000
     - WNS (ps)
   * - P6
     - 2
     - 44,945
     - 48,412
     - 1,588
     - -42.9
   * - P7
     - 3
     - 47,717
     - 50,915
     - 915
     - -38.1
   * - P5
     - 4
     - 50,805
     - 53,951
     - 3,951
     - -39.1

Each zone costs about 2,800 synthesized and 3,000 placed cells, close to the estimate of about 3,000 cells a zone. ZONES = 3 comes nearest to 50,000 placed cells, so the RTL sets it, and the test vectors were regenerated for it. Throughput does not depend on ZONES (272 cycles a line in every case), and the limiting paths are in the lanes, which ZONES does not change.
