F1: full build from a clean clone and the first full sign-off
=============================================================

A clone of the repository under ``/var/cache`` (its own ``build/``, nothing carried over) ran ``make views`` and then ``make signoff SIGNOFF_FLAGS=--record``, at full size. The make stamps are content hashes, so when a later commit changed a stage's files the same clone went on from that stage:

.. list-table::
   :header-rows: 1

   * - Stages
     - Commit
     - Note
   * - synthesis, floorplan, placement, clock tree
     - 819aac7
     - repeated P8 and C1 exactly
   * - routing (R3)
     - a434366
     - the fill fix of R2
   * - ECO (E1)
     - dad7e88
     - stopped with DRT-1231 after 55 minutes
   * - ECO skipped, finish, GDS, views
     - 89590eb
     - ``make views ECO=skip``: the routed database went on unchanged
   * - ``make signoff ECO=skip SIGNOFF_FLAGS=--record``
     - e046175
     - the committed views of this build in ``views/``

The content hashes of the synthesis to clock-tree stages are the same at all these commits, and the route stage's from a434366 on, so a build from e046175 is expected to give the same databases, as the repeated stages here did.

Sign-off verdict (``signoff 1.6d``, 18 minutes at ``-j 8``)::

    FAIL  electrical   12 of 13 items passed, 219 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: m_ref_tready, s_ref_tvalid, traj_valid
    PASS  slack        36 of 36 items passed, 222 s
    PASS  lvs          7 of 7 items passed, 367 s
    PASS  clocks       10 of 10 items passed, 575 s
    PASS  power        3 of 3 items passed, 709 s
    PASS  routing      5 of 5 items passed, 923 s
    PASS  gatesim      24 of 24 items passed, 943 s
    PASS  ir           2 of 2 items passed, 968 s
    FAIL  rtl          5 of 6 items passed, 1056 s
            fail registers: 11 of 5153 registers' next states differ from the RTL: g_splat_along[0].u_splat_along.sum[24], ...
            note: 4 registers of the RTL have no partner: g_splat_along[2].u_splat_along.yaw_sum[24], ..., readback_data[31]
    PASS  drc          3 of 3 items passed, 1060 s
    PASS  mutants      2 of 2 items passed, 1108 s
    SIGNOFF FAIL mariner_trr (not signed off): 26 passed; failed: rtl, electrical; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` is not applicable in a clone outside the project's own tree, and in the working tree it passes. Of the project's own checks in that run, ``xcheck``, ``scan-sim`` and ``own-checks-damaged`` passed. ``check-final`` and ``check-final-damaged`` failed, the first on utilization (54.08% against 54%) and both because the floorplan check stopped at the first router patch of a routed database (``Wrong number of arguments :odb::dbWireDecoder_getRect``). That check now leaves patches to ``scripts/check_keepout_gds.py`` on the GDS (commit 204668d). The three misses are listed in ``signoff/pending``, and ``make signoff ECO=skip`` was run again in the same clone at commit 204668d, with nothing rebuilt::

    OPEN  electrical   12 of 13 items passed, 237 s
    OPEN  rtl          5 of 6 items passed, 1052 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN mariner_trr (not signed off): 27 passed; open: rtl, electrical; not applicable: lock, frozen, antenna, levels, faults

Of the project's own checks in that run, ``xcheck``, ``scan-sim``, ``check-keepout-gds``, ``own-checks-damaged``, ``check-final-damaged`` and ``check-keepout-gds-damaged`` pass. ``check-final`` fails on utilization alone (``FAIL utilization: 54.08% of 13486.1 um2``).

Figures of the sign-off run (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, SS / TT / FF
     - +13.2 / +214.4 / +262.2 ps
   * - Hold slack, ``func`` and ``shift``, FF / TT / SS
     - +3.8 / +11.8 / +24.4 ps
   * - Setup slack, ``shift``, SS
     - +6,620.8 ps
   * - Clock latency (SS), skew, clock-pin slew
     - 246 ps, 62 ps, 40.8 ps
   * - Port-register skew
     - 31.4 ps
   * - Power on the ``workload`` run, 888 ps
     - 39.1 mW (macros 21.6, clock 6.2, leakage 1.1)
   * - Static IR drop
     - 1.56% (10.9 mV)
   * - DRC (kit deck)
     - 0 violations
   * - Router markers
     - 0
   * - Placed cells, cell area
     - 56,153, 7,293.1 um2
   * - Wire length
     - 215,711 um (M2 74,451, M3 83,577, M4 38,989, M5 7,375, M6 10,792, M7 527)
   * - Coverage, mutants
     - 100% lines and branches; 96.7% over all modules, 95% in control logic

Timing through the SRAMs rests on their typical-only views, and their power on the specification's figures, so the timing, power and IR figures are estimates.
