F3: rebuild for the closure findings and its sign-off
=====================================================

F3 is one rebuild with every change that the review of run F2 called for (the design review, second table): ``scan_en`` timed as data in ``shift``, the port buffers taking the port's name at placement, the ECO stage routing its own hold repair on extracted parasitics, the hand-off views by mode, and the outline as a locked goal. The RTL is unchanged from commit 61fe126. A clone under ``/var/cache`` with an empty ``build/`` ran ``make route`` at commit d30070e and then, after fast-forwarding, ``make views`` and ``make signoff SIGNOFF_FLAGS=--record``. The make stamps are content hashes, so each later commit redid only the stages whose files it changed:

.. list-table::
   :header-rows: 1

   * - Stages
     - Commit
     - Note
   * - synthesis to routing
     - d30070e
     - placement, clock tree and route figures equal to F2's, apart from timing (below)
   * - ECO, finish, GDS, views
     - 435d74d, then 9a8f1e6
     - F3a below, then the ECO reading the parasitics first
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 435d74d, then c179562
     - F3a failed ``rebuilt`` (the committed views were F2's) and showed the hold figure below; the second run is the verdict

Routing
-------

Placement, clock tree and global route gave exactly F2's figures (51,176 placed cells, clock tree 55,649 cells with 3,024 hold buffers, global route 15.31% with no overflow). The port nets now carry their ports' names from placement on, and the extracted timing of the routed design moved by a fraction of a picosecond from F2's (setup +6.25 against +6.33 ps at SS, hold +1.08 against +0.83 ps at FF), which we take to come from the changed net names, since nothing else in these stages changed. Detailed routing ended with 0 markers after five passes, as in F2, with slightly different counts on the way (14,245 markers after the first pass against F2's 14,099), so the routing itself is not F2's.

F3a: ECO with the constraints read first
----------------------------------------

The ECO stage of commit 435d74d dropped the clock tree's routing rule from 264 nets, repaired hold on the routed parasitics with a 7 ps margin and routed the change to 0 markers in four passes (10.7 minutes of detailed routing)::

    [INFO RSZ-0046] Found 7 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    nets without their routing rule: 264
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The flow's report after it gave hold +7.44 ps at FF, but the sign-off found less on an input port path, in both modes::

    hold/func/FF   0.004671 ns (at least 0), rst_n to u_reset_pipe.rst_n_pin_reg/D
    hold/shift/FF  0.004671 ns (at least 0), rst_n to u_reset_pipe.rst_n_pin_reg/D
    SIGNOFF FAIL mariner_trr (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, record

Diagnosis: the port budgets count from the mean clock arrival that ``at_mean_arrival`` measures when the constraints are read, and it picks the register nearest that mean as the reference. The flow read the constraints before the parasitics, so its reference register was chosen on unloaded wires, while the sign-off reads the parasitics first. On F3a's finished database the same path read both ways gave::

    constraints first:   u_reset_pipe.rst_n_pin_reg/D   163.08  171.17    8.09 (MET)
    parasitics first:    u_reset_pipe.rst_n_pin_reg/D   163.08  168.03    4.95 (MET)

Fix (commit 9a8f1e6): the ECO stage reads the routed parasitics before the constraints, so its hold repair sees the sign-off's budgets, and the finish stage times both modes in sessions of their own in the same order (``flow/final_timing.tcl``). The hold margin check reads those figures and failed on F3a's database (+4.95 ps in both modes). F3a's other checks all passed, including ``faults`` (5 of 5, the five slow faults left for a release) and the new goals on the die area.

F3: the verdict
---------------

The ECO stage of commit 9a8f1e6, on the same routed database, found nine endpoints under the margin (the worst at +1.08 ps on the trajectory SRAM's ``addr_in[7]``, with ``rst_n`` now among them), added eight hold buffers, and routed 17 nets to 0 markers in four passes. The stage took 18.5 minutes, 13.3 of them in detailed routing, with a peak of 18.8 GB::

    [INFO RSZ-0046] Found 9 endpoints with hold violations.
        final |       0 |       8 |            0 |    +0.0% |   7.446 |   0.000 | u_line_buffer.g_buffer[5].u_sram.u_macro/wdata_in[8]
    [INFO RSZ-0032] Inserted 8 hold buffers.
    [INFO DRT-0199]   Number of violations = 23.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:31:44, elapsed time = 00:13:18, memory = 17023.82 (MB), peak = 18800.38 (MB)

The views it gave were committed (commit c179562), and the sign-off of that commit passed every check in 15.6 minutes at ``-j 8``::

    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  slack        36 of 36 items passed, 161 s
    PASS  gatesim      24 of 24 items passed, 692 s
    PASS  drc          3 of 3 items passed, 697 s
    PASS  rtl          7 of 7 items passed, 867 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 62 s
    SIGNOFF PASS mariner_trr: 29 passed; not applicable: lock, frozen, antenna, levels, record

``record`` wrote ``runs/signoff.csv`` instead of comparing it, as ``--record`` does. ``lock`` has nothing to compare in a clone outside the project's tree, and passes in the working tree. The project's own checks all passed: ``xcheck``, ``scan-sim``, ``check-final``, ``check-keepout-gds``, ``check-hold-margin``, ``check-abstract``, and the damaged copies of each, which failed as they must.

``scan_en`` in ``shift``, from the sign-off and the flow's final timing (``final_shift_scan_enable.txt``)::

    setup/shift/SS  5.533 ns (at least 0), scan_en to g_splat_along[0].u_splat_along.sum[18]_reg/SE
    setup/shift/FF  5.9743 ns (at least 0), scan_en to g_splat_along[0].u_splat_along.sum[18]_reg/SE
    hold, SS        +36.67 ps, scan_en to u_horizontal_odd.g_tap[0].held[22]_reg
    hold, FF        +14.10 ps, scan_en to u_horizontal_odd.g_tap[0].held[22]_reg

.. list-table::
   :header-rows: 1

   * - Figure
     - F2
     - F3
   * - setup slack, ``func``, SS
     - +6.3 ps
     - +6.2 ps
   * - hold slack at FF, ``func`` and ``shift``
     - +0.8 ps (trajectory SRAM ``addr_in[7]``)
     - +7.4 ps (line buffer 5 ``wdata_in[8]``), margin 5 ps
   * - ``scan_en`` timed
     - in no mode
     - in ``shift``: setup +5.53 ns at SS, hold +14.1 ps at FF
   * - timed endpoints
     - 21,884
     - 27,130
   * - clock latency, SS / skew / clock-pin slew at TT
     - 241 / 55.1 / 54.3 ps
     - 241 / 55.1 / 54.3 ps
   * - port-register skew, SS
     - 32.2 ps
     - 32.4 ps
   * - cells / cell area
     - 56,005 / 7,240.4 um2
     - 56,013 / 7,241.0 um2
   * - utilization (specification's formula)
     - 53.30%
     - 53.31%
   * - SLVT
     - 7.78%
     - 7.78%
   * - wire length
     - 217,065 um
     - 217,094 um
   * - power at TT (macros)
     - 39.1 mW (21.6)
     - 39.1 mW (21.6)
   * - IR drop, VDD / VSS
     - 1.57% / 1.10%
     - 1.57% / 1.10%
   * - ECO stage
     - nothing to repair, no route
     - 8 hold buffers, 17 nets routed to 0 markers in 18.5 minutes
   * - die area goal (19,000 to 19,002.5 um2)
     - not a goal
     - 19,001.2 um2, passes
   * - faults
     - none listed
     - 5 of 5 (5 more at a release)
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks

Timing, power and IR rest on the SRAMs' typical-only views and so are estimates. Not run or not judged: antenna (the kit has no rules), the cross-level check (no hardened macro), DRC on 41 of the die's 204 windows (the command's sample), LVS without device extraction (no ASAP7 deck), and the five release-only faults, which the release run covers.
