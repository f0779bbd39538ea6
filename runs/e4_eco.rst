E4: the line count ECO on release 1.0's database
=================================================

Release 1.1 adds LINE_COUNT as a gate-level change on release 1.0's finished database (``build/flow/6_final.odb``, the F4 build), made by ``flow/line_count_eco.tcl``. The stage adds 24 scan flops and their logic, a clock leaf of their own and three flops in each scan chain, places the new cells in free sites with every release cell locked, and routes the changed nets. Two trial runs failed in the router before the stage ran through (run E5).

The change
----------

The change is written as gates, not copied from a synthesis of the patched RTL. A synthesis keeps the registers' names but not the gates', so a copied fan-in cone of the answer register would duplicate the whole answer multiplexer and leave the old one dead, and removing dead release cells is what the frozen placement forbids. The gate-level change only adds cells and moves 25 data pins. It is derived from the patch as follows, and the ECO configuration's ``equiv`` check compares it with the synthesis of the patched RTL.

- Count: 24 SDFH flops of the unit's own kind, each storing its bit, with an inverter for the true value (the kit's scan flop has only QN). The next value is ``reset ? all ones : count ^ step``, with the step bit the carry into the bit, from ``transfer = line_start & advance_kernel`` and groups of four.
- Answer: the old logic answers 0 for address 0x05, so each bit of the answer register takes ``old next value | (select & count)``, with ``select = advance_egress & answering & (request_address[answer_index] == 0x05)``.
- BAD_ADDRESS: where the old logic set status bit 2 for a command to 0x05, the new next value keeps the bit (or clears it in reset).
- Inputs are taken from the release registers' outputs or the nearest copy in their buffer trees, with an inverter where only the other polarity is at hand.

E4a: first trial
----------------

``flow/line_count_eco.tcl`` of commit 85ea479 before its commit, 4 threads, on the F4 database. The stage placed 171 new cells (largest move 8.7 um), found three hold endpoints under 7 ps on new scan links and buffered them. The router's first pass over the block left 791 markers and the second 367, and the third stopped::

    [ERROR DRT-1231] Pin g_splat_along\[2\].u_splat_along.g_yaw.booth_one\[3\]_reg/SI does not have access point

A release pin next to a new cell had lost its access point. The stage now keeps one free site on each side of a new cell and, on DRT-1231, removes the wires of the named pin's net and starts the router again, as the release's ECO stage does.

E4: 314 markers that do not move
--------------------------------

Commit 85ea479 through make, 8 threads, 40 minutes, 19.4 GB peak. The router stopped once more on the same pin, routed that net again and went on, and then stayed at 314 markers from its eighth pass to its 64th::

    [INFO DRT-0199]   Number of violations = 314.
    Viol/Layer          M2     M3     V3     M4     V5
    Short              167      4      0      1      0
    eolKeepOut          84     11      0      3      0

Most markers join a new flop to a release wire on M2, for example ``srcs: net:net8617 inst:u_config.line_count\[2\]_reg``. The SDFH cell has M2 obstructions, and the new cells were placed under finished M2 wires of release nets whose pins did not change. The router may move such a net only along its guides, and the incremental global route gives guides only to nets without wires, so no pass could move them. The extraction also warned on every new net (``pin line_count_true_7:28 not found``): the stage named each new net after the cell that drives it, and the SPEF reader took the net's nodes for pins of that cell, so the timing of the new nets was wrong (hold at FF read -1.88 ps on a new scan link).

Fix (commit d6fd57e): before the global route, every release net with an M1 or M2 wire across a new cell (grown by 0.1 um) loses its wires and is routed again with guides, and new nets end in ``_out``.

.. list-table::
   :header-rows: 1

   * - Figure
     - E4
   * - New cells (count, answer, status, clock leaf, hold buffers)
     - 174
   * - Nets routed again
     - 255
   * - Router markers
     - 314, unchanged over 57 passes
   * - Chains
     - five of 643 and three of 642
   * - Setup at SS, hold at FF (``func``, broken new-net parasitics)
     - +6.24 ps, -1.88 ps
   * - Time, peak memory
     - 40 min, 19.4 GB

E5: routed to 0 markers, hold short on a new scan link
------------------------------------------------------

Commit d6fd57e through make, 8 threads, 23 minutes, 19.8 GB peak. Three new scan links were buffered before the route. With the release nets over the new cells given guides (385 of them, 640 nets in all), the router converged in five passes and 16 minutes::

    nets over new cells routed again: 385
    nets to route: 640
    [INFO DRT-0199]   Number of violations = 816.
    [INFO DRT-0199]   Number of violations = 50.
    [INFO DRT-0199]   Number of violations = 52.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

Extracted, the block read setup +6.24 ps at SS, unchanged, and hold -0.84 ps at FF on a new scan link, where the placement estimate had given more than 7 ps::

    u_config.line_count[12]_reg/SI (SDFHx1_ASAP7_75t_L)  180.98  180.14   -0.84 (VIOLATED)
    u_config.line_count[8]_reg/SI (SDFHx1_ASAP7_75t_L)  181.45  182.01    0.56 (MET)

The two flops sit side by side on the new clock leaf, so the link has almost no wire, and the estimate had given it more. Fix (commit b6fa879): after its route the stage extracts the block, buffers every endpoint under the 7 ps margin at FF, places and routes those buffers as it did the change, and judges again, up to two rounds.

The second make that runs the release's finish, GDS and views stages on ``build/eco/flow`` also took the release's route rule for the ECO stamp and started the release's synthesis and placement there after E4, and its route after E5. Both were stopped, the stray files removed, and the second make now gets the release's own stamps for the stages up to routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - E4
     - E5
   * - New cells
     - 174
     - 174
   * - Nets routed again
     - 255
     - 640 (385 over new cells)
   * - Router passes, markers
     - 64, 314
     - 5, 0
   * - Setup at SS, hold at FF (``func``)
     - +6.24 ps, -1.88 ps (broken new-net parasitics)
     - +6.24 ps, -0.84 ps
   * - Time, peak memory
     - 40 min, 19.4 GB
     - 23 min, 19.8 GB

The ECO stage of runs F5a and F5
--------------------------------

Commit b6fa879 (F5a) and commit 1dec6c0 (F5), through make in the clean clone of run F5, 8 threads. Both gave the same router passes and figures. F5a's stage extracted its routed change in place, which dropped every router patch, and its sign-off failed ``routing``, ``drc`` and ``lvs`` (15,235 M2 minimum-area markers among others; ``no wire has a patch: extract_parasitics drops them``). From 1dec6c0 on, the stage extracts a copy in a session of its own. In F5 the stage took 34.6 minutes and 19.9 GB::

    hold round 0: 3 endpoints under 7 ps
    nets over new cells routed again: 384
    nets to route: 639
    [INFO DRT-0199]   Number of violations = 784.   (then 62, 33, 0)
    routed hold round 0: 4 endpoints under 7 ps
    [INFO DRT-0199]   Number of violations = 146.   (then 11, 2, 0)
    routed hold round 1: 0 endpoints under 7 ps
    chain lengths: 643 643 643 643 643 642 642 642

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (F3)
     - ECO stage of F5
   * - Cells, cell area
     - 56,013, 7,241.0 um2
     - 56,191, 7,264.6 um2 (178 added: 171 for the change, 7 hold buffers)
   * - Utilization
     - 53.31%
     - 53.48%
   * - Nets routed again
     - none
     - 675 (639 in the first route, 384 of them over new cells, and 36 in the hold round)
   * - Router markers
     - 0
     - 0
   * - Setup at SS, hold at FF (``func``, the stage's extraction)
     - +6.24 ps, +7.36 ps
     - +6.24 ps, +7.43 ps
   * - Chains
     - five of 640, three of 639
     - five of 643, three of 642
   * - Time, peak memory
     - 18.5 min (hold buffers only)
     - 34.6 min, 19.9 GB

The sign-off's figures for the whole block are in the F5 run record.
