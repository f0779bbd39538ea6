R2: detailed routing to zero markers, stopped in fill
=====================================================

``make route`` at commit 2f4db80 (whose route stage files are those of 803ce5f) on the C1 clock tree database, 8 threads. Global routing and repair repeated R1 exactly (setup -1.40 ps at SS, hold +9.57 ps at FF, no overflow), and this time detailed routing ran to its end.

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after it
   * - 0
     - 13,909
   * - 1
     - 1,690
   * - 2
     - 1,059
   * - later passes
     - falling to 1, then 0

The router's own lines at the end::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 215711 um.
    Total wire length on LAYER M2 = 74451 um.
    Total wire length on LAYER M3 = 83577 um.
    Total wire length on LAYER M4 = 38989 um.
    Total wire length on LAYER M5 = 7374 um.
    Total wire length on LAYER M6 = 10791 um.
    Total wire length on LAYER M7 = 527 um.
    Total number of vias = 524092.
    [INFO DRT-0267] cpu time = 11:10:13, elapsed time = 01:35:21, memory = 16389.24 (MB), peak = 18425.02 (MB)
    [INFO ANT-0002] Found 0 net violations.
    [ERROR DPL-0050] No fillers found for RVTN.

Diagnosis: the fill step was given only the LVT fillers. Each Vt has its own implant layer, and a gap beside an RVT cell must be filled with RVT fill, so ``filler_placement`` stopped. The stage wrote its database only after fill, so the routed design was lost with it.

Fix (commit a434366): fill takes ``FILLER`` and ``FILLERxp5`` of every Vt in the cell list, and the stage writes ``5_2_detailed.odb`` as soon as the router ends. Leftover markers no longer stop the stage. The ECO stage's router and the sign-off's routing check judge them.

Detailed routing took 95 minutes on 8 threads, with a second routing run beside it for part of the time.
