F5 and F6: sign-off of release 1.1, with release 1.0 rebuilt
=============================================================

F5 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone beside the project's working tree, so that ``lock`` had the specification's limits and the released RTL to compare. The clone was made at commit 2de0917 with an empty ``build/`` (a link to a cache folder), and ``make gds views`` built release 1.0 there from synthesis on in 114 minutes. The clone was then brought forward to the ECO commits: ``make eco-source eco-synth eco-views`` at commit 1dec6c0 built the patched copy, its synthesis, the ECO stage and the 1.1 views in 44 minutes, and ``make signoff SIGNOFF_FLAGS=--record`` at commit a4ca591 (whose views/1.1 are that build's) ran both sign-off configurations and the own checks of both in 26 minutes. No release stage ran again after the first command, because none of their inputs changed. A first sign-off at commit b6fa879 (F5a) failed on the ECO database and is described below.

Release 1.0 rebuilt
-------------------

The eleven hand-off files that the clone built for release 1.0 have exactly the SHA-256 of the release notes (``make checksums`` against run F4's list, all eleven equal, the GDS, netlist and SPEF included). Its sign-off in F5 ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  slack        36 of 36 items passed, 173 s
    PASS  faults       5 of 5 items passed, 58 s
    SIGNOFF PASS mariner_trr: 30 passed; not applicable: frozen, antenna, levels, record

``record`` rewrote release 1.0's rows of ``runs/signoff.csv`` with the same values.

Release 1.1
-----------

The ECO configuration (``signoff/mariner_trr_eco.toml``) includes the same locked limits, takes the patched copy's design description and the synthesis of the patched RTL, and compares the final layout with release 1.0's finished database in its ``[frozen]`` table::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  slack        36 of 36 items passed, 151 s
    PASS  frozen       5 of 5 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 527 s
    PASS  drc          3 of 3 items passed, 586 s
    PASS  rtl          7 of 7 items passed, 820 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 20 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mariner_trr_eco: 31 passed; not applicable: antenna, levels, record

``equiv`` proved the gate-level change equal to the synthesis of the patched RTL, register by register (with ``scan_en`` = 0), and ``rtl`` compared the final netlist with the patched RTL. ``frozen`` found 178 cells added and none removed, resized or moved, 627 nets rerouted, and the ports, pin shapes, pin order and outline unchanged. Both goals on the size of the change passed (at most 200 cells and 1,000 nets).

All 24 own checks of both releases passed, among them on the ECO database: the scan shift simulation through all eight chains (``scan_shift: 5141 scan flops in the netlist, 5141 on the described chains``, ``SCAN SHIFT PASS 8 chains, 899 shift cycles at 10 ns``), the floorplan and scan check (``scan chains: lengths {643 643 643 643 643 642 642 642}``), the keep-out check of the GDS, the hold margin (+7.43 ps at FF in both modes) and the abstract, each with its damaged run failing, and on the patched RTL the vectors against the patched model and the four-state run.

The clock of the new flops (``make eco-latency``, both releases on their own parasitics)::

    clock pins: 5125 before, 5149 after, 24 new
    new sinks at SS late: 282.15 to 286.09 ps
    largest change of an existing sink at SS late: +5.45 ps at u_config.cfg_along_clamp[6]_reg/CLK
    new sinks at FF early: 143.99 to 147.29 ps
    largest change of an existing sink at FF early: +3.64 ps at u_config.cfg_along_clamp[6]_reg/CLK

The registers that moved most are the configuration unit's, on the clock net that now also feeds the new leaf, which was rerouted to reach it. The worst hold endpoint of the block stayed at +7.4 ps and the worst setup path at +6.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - Release 1.0 (F3, and F5's rebuild)
     - Release 1.1 (F5)
   * - Cells, cell area
     - 56,013, 7,241.0 um2
     - 56,191, 7,264.6 um2
   * - Utilization (``check-final``)
     - 53.31%
     - 53.48%
   * - Registers
     - 5,117
     - 5,141
   * - Setup at SS, hold at FF (worst of both modes)
     - +6.235 ps, +7.364 ps
     - +6.235 ps, +7.431 ps
   * - Clock skew, port-register skew, clock-pin slew
     - 55.1 ps, 32.4 ps, 54.3 ps
     - 54.3 ps, 32.0 ps, 54.3 ps
   * - Mean clock arrival at the port registers (SS)
     - 240.9 ps
     - 241.4 ps
   * - Wire length
     - 217,094 um
     - 219,455 um
   * - Power on the workload run, at TT (estimate)
     - 39.098 mW
     - 39.154 mW
   * - IR drop, VDD (estimate)
     - 1.57%
     - 1.57%
   * - DRC (41 windows), routing markers
     - 0, 0
     - 0, 0

F5a: the first sign-off of the ECO
----------------------------------

At commit b6fa879 the ECO stage judged hold on the routed change by extracting the live database, and the extraction dropped every router patch before the database was written. The ECO sign-off passed ``equiv``, ``rtl``, ``gatesim``, ``slack``, ``clocks`` and ``electrical`` but failed ``routing`` (``fail rules/Min_Area/M2: 15235``, with the note ``no wire has a patch: extract_parasitics drops them``), ``drc`` and ``lvs``, and ``frozen`` failed on its fill exception, which matched nothing because the check does not count fill. The run was stopped during its faults. Commit 1dec6c0 extracts a copy in a session of its own and drops the exception. The ECO's own layout checks were also missing from ``make signoff`` there (their list was read before it was defined), and the latency report failed on escaped pin names. Both were fixed in the same commit.

Before F5, a ``make -n signoff`` in the clone, meant as a dry run, executed the sign-off commands, because their recipe also calls make. Its ECO sign-off passed every check but ``faults``, whose make commands ran as dry runs and printed nothing, and ``record``. Its results were not kept, and F5 ran in full after it.

F6: release run of the ECO configuration
----------------------------------------

F6 is ``signoff run signoff/mariner_trr_eco.toml --release`` on F5's build in the same clone, at commit bc4ef8a (F5's commit with its recorded figures). With ``--release`` nothing may be open, every fault of the ECO configuration is planted, the three slow ones too (a wire over the keep-out on the ECO database, two scan inputs swapped and a wrong chain polarity), and the main figures are compared with F5's rows of ``runs/signoff.csv``. It took 17 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  slack        36 of 36 items passed, 119 s
    PASS  frozen       5 of 5 items passed, 171 s
    PASS  equiv        6 of 6 items passed, 561 s
    PASS  drc          3 of 3 items passed, 595 s
    PASS  rtl          7 of 7 items passed, 723 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 264 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mariner_trr_eco: 32 passed; not applicable: antenna, levels

Its ``rtl`` check left 466 of the 16,647 compare points to random cycles, against 622 in F5, since the proofs that finish within the check's time vary between runs. Every main figure equalled F5's.

Not checked
-----------

- DRC ran on 41 of the die's 204 windows, LVS without device extraction, and the kit has no antenna rules, as in release 1.0.
- Every timing, power and IR figure rests on the SRAMs' typical-only views and stated powers, and is an estimate.
- The four-state run of release 1.1 reads no register back, so it does not see the count's reset (verification notes).
