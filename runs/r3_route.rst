R3: routing in a clean clone
============================

The release build (run F1) routed the C1 clock tree database with the fill fix of R2 (route stage files of commit a434366), on 8 threads. The stages up to the clock tree repeated P8 and C1 exactly (same cell count, utilization and slack figures), and global routing and its repair repeated R1 and R2.

Detailed routing, the router's own lines::

    [INFO DRT-0199]   Number of violations = 13909.
    [INFO DRT-0199]   Number of violations = 1690.
    [INFO DRT-0199]   Number of violations = 1059.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:37:24, elapsed time = 01:36:31, memory = 16848.56 (MB), peak = 18808.72 (MB)

Fill placed every Vt's fillers without error, and the stage ended with the database, the DEF and the extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure (``func`` unless named)
     - Global route, after repair
     - Detailed route, extracted
   * - Setup WNS, SS
     - -1.40 ps (TNS -3.0 ps)
     - +13.22 ps
   * - Hold WNS, FF
     - +9.57 ps
     - +3.82 ps
   * - Hold WNS, FF, ``shift``
     -
     - +6.02 ps
   * - Router markers
     -
     - 0
   * - Cells, utilization
     - 56,153, 54.08%
     - 56,153, 54.08%
   * - Clock latency
     -
     - 115 ps (earliest flops) to 311 ps (line buffer read clocks)

Setup gained 15 ps from the global-route estimate to the extracted wires, and hold at FF lost 6 ps, which the ECO stage's 10 ps hold margin then restores. The figures are OpenROAD's, with the SRAMs' typical-only timing views, so they are estimates until the sign-off run.

The release build ran beside another 8-thread job for most of its detailed routing (16 threads on 15 cores), which explains the 96 minutes against 95 in R2.
