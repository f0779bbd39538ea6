E3: ECO route on the routed database
====================================

In run E2 the router, started on a routed database, reported 770 metal-spacing markers on M1 and M2 after its first pass and removed none, also on the routing stage's unchanged result. E3 found the cause and routed a real ECO change on the F2 database to 0 markers.

Cause
-----

The marker file of E2's second run (``eco_drc.rpt``) was sorted by the shapes that each marker joins. Every one of the 770 markers lies between a clock net and a supply rail or the clock driver cell itself, on the first wire that leaves the driver's pin::

    violation type: Metal Spacing
        srcs: net:VSS net:clknet_0_u_line_buffer.g_buffer\[4\].capture_clock
        bbox = (33.6190, 81.5040) - (33.7550, 81.5310) on Layer M2
    violation type: Metal Spacing
        srcs: inst:u_horizontal_even.g_group\[1\].u_gate.u_cell net:u_horizontal_even.g_group\[1\].u_gate.gated_clk
        bbox = (137.4660, 18.6860) - (137.4840, 18.6940) on Layer M1

The nets are the roots of the register tree and of each gated subtree. The clock tree builder gives 264 of them a non-default rule (``CTS_NDR_0`` to ``CTS_NDR_130``) with twice the default spacing on every layer (M1 to M3 0.036 um against 0.018 um, M4 and M5 0.048 um, M6 and M7 0.064 um), and the database keeps the rule. The router started on the saved database holds the first wire at each driver's pin to the doubled spacing from the rails beside the pin, which no reroute can give. The routing stage ends with 0 markers on the same wires from the same rule. Why its router accepts them was not traced inside the router.

The two router sessions were compared setting by setting:

.. list-table::
   :header-rows: 1

   * - Setting
     - Routing stage
     - ECO stage
   * - Signal and clock layers
     - M2 to M7, clock M4 to M7
     - the same, set from the same settings
   * - Global-route adjustments
     - 0.25 on M2 to M7
     - the same
   * - Via-in-pin layers, pin access
     - router defaults, access computed by the router
     - the same
   * - Keep-out obstruction, blockages, taps
     - from the database
     - the same database objects
   * - Fill
     - placed after the route
     - removed before the route, and absent in E2's probe on ``5_2_detailed.odb``
   * - Guides
     - the global route of the session
     - the incremental global route, and none in E2's probe
   * - Clock-net rules
     - the tree's rules, on unrouted nets
     - the same rules, on routed nets read from disk

Only the last row differs in kind, and the markers lie on exactly those nets.

Fix
---

The ECO stage drops the rule from those nets before its detailed route (commit d30070e). The finished clock wires meet the default rules (the sign-off DRC passes on them), and an ECO that repairs data paths does not touch a clock net. Routing rules of the clock tree are unchanged for the routing stage.

Run
---

``flow/eco.tcl`` of commit d30070e with the ECO hold margin at 7 ps, on F2's routed database and parasitics (``5_route.odb``, ``5_route.spef``), 8 threads. The hold repair on the extracted parasitics added six buffers::

    [INFO RSZ-0046] Found 6 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |   0.827 |   0.000 | u_traj_buffer.u_sram.u_macro/addr_in[7]
        final |       0 |       6 |            0 |    +0.0% |   7.358 |   0.000 | u_line_buffer.g_buffer[5].u_sram.u_macro/wdata_in[8]
    nets without their routing rule: 264

The router then went over the block three times and ended without markers::

    [INFO DRT-0199]   Number of violations = 6.
    Viol/Layer          M2     V2     M3
    Short                2      1      3
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 01:28:17, elapsed time = 00:12:34, memory = 17198.02 (MB), peak = 18901.11 (MB)

.. list-table::
   :header-rows: 1

   * - Figure
     - F2 routed database
     - After the E3 ECO
   * - Nets routed by the ECO
     - none
     - 13
   * - Cells added
     - none
     - 6 hold buffers
   * - Router markers after the ECO route
     - 770 in E2 (not converging)
     - 0, after three passes
   * - Detailed route time
     - stopped after 67 minutes in E2
     - 12.5 minutes, 19.4 minutes for the whole stage
   * - Setup at SS (func), flow extraction
     - +6.33 ps
     - +6.32 ps
   * - Hold at FF (func), flow extraction
     - +0.83 ps
     - +7.35 ps
   * - Peak memory
     - 18.7 GB
     - 19.4 GB

The first of the three attempts that the design review allowed succeeded, so no other was made. E3's database was not taken to sign-off: it is F2's layout with an ECO, and the rebuild that followed (run F3) runs the same ECO stage from a clean clone and goes to sign-off.
