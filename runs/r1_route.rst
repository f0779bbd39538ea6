R1: first routing of the C1 database
====================================

``make route`` took the C1 clock tree database through global routing, repair on the routed wires and into detailed routing. The run had not finished when this record was written, so no routed database, GDS or sign-off figure exists yet.

Global routing on M1 to M7 ended without overflow, with 15.3% of the tracks used and M2 the busiest layer::

    M2              412431        156746           38.01%             0 /  0 /  0
    M3              547466        135282           24.71%             0 /  0 /  0
    Total          2431407        372475           15.32%             0 /  0 /  0

Repair on the global-route parasitics started from a setup WNS of -44.3 ps at SS (188 endpoints, all in the lanes' product and partial-sum stages) and, working on the worst tenth of them, ended at -1.4 ps at SS. Hold repair at FF added 195 buffers and ended at +9.6 ps::

    0* | ... |  -44.270 |   -11543.1 |    -3851.8 |    188 | u_vertical_odd.g_tap\[6\].held\[18\]_reg/D
    setup_wns_ps -1.40  (slow)      hold_wns_ps 9.57  (fast)

With no overflow and timing within 2 ps, detailed routing was started. Its first pass left 13,909 markers, nearly all on M2 (end-of-line keep-out, shorts and spacing), while M5 to M7 carry little wire (7, 11 and 0.5 mm against 77 mm on M2)::

    Viol/Layer          M1     V1     M2     V2     M3 ...
    Recheck              7      0   2843      0   1545
    Short                0      2   1081     25    185
    eolKeepOut           0      0   5163      0    287

The later passes converged steadily, at about 12 to 25 minutes each on 8 threads:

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
   * - 3
     - 499 at 60% of the pass

The run was still in its fourth pass when this record was written, so the routed timing and the antenna, fill, ECO and stream-out steps have not been seen yet.

If it stalls, the next run should move wire off M2 before detailed routing: a larger global-route adjustment on M2 than the 0.25 used on every layer, so that the global router sends more of the lanes' short nets to M3 and M4. The congestion at placement (34% of M2) did not show this, because the end-of-line rules on M2 bind long before its track count.
