E2: ECO stage on the first routed database of the frozen outline
==================================================================

The first build at the frozen outline (commit 8fb945f for the stage, routing from commit 78c5fa1) routed to 0 markers with setup +6.33 ps at SS and hold +0.83 ps at FF. Its ECO stage then ran twice on that database, with the hold margin of the time, 2 ps.

First run: the stage stopped after 2.5 minutes, before any routing::

    port buffers added: 0
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |   0.827 |   0.000 | u_traj_buffer.u_sram.u_macro/addr_in[7]
        final |       0 |       0 |            0 |    +0.0% |   4.298 |   0.000 | u_config.shadow_along_clamp[5]_reg/SI
    Error: eco.tcl, 161 1 signal nets have no wires after the ECO route

Diagnosis: the hold repair tried a change and took it back, so no net changed its pins, but net ``_31924_`` (a scan input, a hold buffer and a flop output) lost its wires. The stage counted only nets whose pins had changed, found none to route and stopped at its own check for unrouted nets. Fix (commit d891f77): a net without wires counts as touched.

Second run, with the fix, on 6 threads beside the rebuild of the block: one net to route. The router read pin access for the whole block (4 minutes) and then went over the whole block in every pass::

    [INFO DRT-0199]   Number of violations = 770.
    Viol/Layer          M1     M2
    Metal Spacing      317    453
    [INFO DRT-0267] cpu time = 01:46:39, elapsed time = 00:18:54, memory = 17475.77 (MB), peak = 18696.39 (MB)
    [INFO DRT-0199]   Number of violations = 770.
    [ERROR DRT-1231] Pin u_horizontal_odd.g_tap\[1\].held\[2\]_reg/SI does not have access point
    [ERROR DRT-1231] Pin g_splat_along\[2\].u_splat_along.g_yaw.booth_one\[3\]_reg/SI does not have access point

The DRT-1231 retry of E1's fix worked: it found the two pins' nets, removed their wires and started the router again. The run was stopped there, 67 minutes in, because the passes did not reduce the 770 markers.

Diagnosis: the routing stage ends with 0 markers, but the router started on the same database read back from disk reports 770 M1 and M2 spacing markers after its first pass and removes none of them in the next. The cause was not found. Until it is, the ECO stage cannot route a change in a time that fits a build, so (commit d891f77) it repairs only real misses, with a hold margin of 0 ps. A design that meets timing after routing then passes the stage with no net touched.

.. list-table::
   :header-rows: 1

   * - Run
     - Nets to route
     - Markers after passes
     - Time
     - Result
   * - E1 (ECO on R3)
     - port buffers, 91 hold buffers, 3 pins
     - 915, 724
     - 55 min
     - DRT-1231, stopped
   * - E2, first run
     - none counted, 1 without wires
     - not routed
     - 2.5 min
     - stopped by the unrouted-net check
   * - E2, second run
     - 1
     - 770, 770, then DRT-1231 and retry
     - 67 min
     - stopped by hand

Probe on the unchanged database
-------------------------------

To tell the ECO's change from the router's own behaviour, the router was started twice on the database that the routing stage saved right after its detailed route (``5_2_detailed.odb`` of the F2 build, before fill), with nothing changed and ``-droute_end_iter 1``, on 4 and 3 threads beside the continuous-integration run: once after ``global_route -start_incremental`` and ``-end_incremental`` as in the ECO stage, and once without them. Both reported the same markers as E2 after their first pass (19 and 34 minutes), and both were stopped in the second::

    [INFO DRT-0199]   Number of violations = 770.
    Viol/Layer          M1     M2
    Metal Spacing      317    453

So the 770 markers come from the router reading back its own finished result, not from the ECO's change, its legalization or its guides. The routing stage itself ended with 0 markers on the same wires, and the sign-off's routing, DRC and LVS checks pass on them.
