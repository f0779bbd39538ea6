E1: first ECO stage on the routed database, stopped by the router
=================================================================

The release build (run F1) ran ``flow/eco.tcl`` of commit dad7e88 on the R3 database with its extracted parasitics. The stage moved the three south pins inside the die, gave 42 ports a buffer of their own, found no setup violation, and inserted 91 hold buffers at FF (the final hold slack was not reported before the stop)::

    pin clk moves by 0.0 0.2 um to 81.5 0.2 on M5
    pin rst_n moves by 0.0 0.2 um to 79.5 0.2 on M5
    pin scan_en moves by 0.0 0.2 um to 83.5 0.2 on M5
    port buffers added: 42
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 100 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 91 hold buffers.
    total displacement        151.8 u
    max displacement            6.3 u

With the unchanged cells locked, legalization moved only the 133 new cells, by at most 6.3 um. Detailed routing of the touched nets then ran over the whole block in each pass, as in R3, and stopped in its third pass, 55 minutes in::

    [INFO DRT-0199]   Number of violations = 915.
    [INFO DRT-0199]   Number of violations = 724.
    [ERROR DRT-1231] Pin u_kernel_queue.u_sram.held_data\[57\]_reg/SE does not have access point
    Error: eco.tcl, 179 DRT-1231

Diagnosis: the stage expected DRT-1231 and retries once with the stuck nets' wires removed, but it looked for a net's name in the message, which names a pin, so the retry found nothing and the stage stopped. The pin is the scan enable of a kernel queue register; the new port buffer on ``scan_en`` and the hold buffers changed its net, and a new neighbour can take a pin's access points.

Fix (commit 89590eb): the retry reads the pin from the message and destroys the wires of its net. Not yet run. A further step for the next ECO run: route only the touched nets' region, or destroy every wire and keep the guides, since each pass of this ECO took as long as a pass of the full routing.

The release build then went on with ``ECO=skip`` (run F1), which signs off the R3 database as routed: pins half outside the die on the south edge, ports without a buffer of their own, and hold at FF with the 3.8 ps that routing left rather than the ECO's 10 ps margin.
