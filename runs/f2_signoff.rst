F2: full build at the frozen outline and its sign-off
=====================================================

A clone of the repository under ``/var/cache`` with its own empty ``build/`` ran ``make route``, ``make views`` and ``make signoff SIGNOFF_FLAGS=--record`` at full size, with the RTL of commit 61fe126 (the two constant register bits removed) and the frozen outline of 163.1 x 116.5 um. The make stamps are content hashes, so when a later commit changed a stage's files the same clone went on from that stage:

.. list-table::
   :header-rows: 1

   * - Stages
     - Commit
     - Note
   * - synthesis
     - dbf2c07
     - kept through the later commits, whose synthesis inputs are the same
   * - floorplan, placement, clock tree, routing (R4)
     - ca6ab58
     - second build of R4, with the port buffers named without brackets
   * - ECO
     - 8fb945f, then e74e935
     - nothing to repair (0 nets touched), and at e74e935 the port nets renamed
   * - finish, GDS, views
     - e74e935
     - views equal to the committed ones of commit d74db87
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - a3769d6, then e74e935
     - the first run failed (F2a below), the second is the verdict

Placement gave 148 signal ports a BUFx4 of their own, and routing ended with 0 markers, setup +6.33 ps at SS and hold +0.83 ps at FF, at 53.30% utilization. The ECO stage, which now repairs only real misses, found none::

    port buffers added: 0
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.

F2a: the first sign-off run
---------------------------

The first run (commit a3769d6, with ``signoff/pending`` removed) passed 25 checks, including ``electrical`` with its port-buffer item, and failed three::

    FAIL  structure    4 of 6 items passed, 60 s
            fail loop: 4 combinational loops not listed under [[allow]] what = "loop": (_72048_), (_72049_), (_72113_), (_75046_)
            fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": m_ref_tlast, m_ref_tuser, m_ref_tvalid, traj_ready
    FAIL  equiv        4 of 7 items passed, 376 s
            fail outputs: 4 of 37 outputs differ from the synthesised netlist: m_ref_tlast, m_ref_tuser, m_ref_tvalid, traj_ready
    FAIL  rtl          4 of 7 items passed, 519 s
            fail outputs: 4 of 37 outputs differ from the RTL: m_ref_tlast, m_ref_tuser, m_ref_tvalid, traj_ready
    SIGNOFF FAIL mariner_trr (not signed off): 25 passed; failed: equiv, rtl, structure; not applicable: lock, frozen, antenna, levels, faults, record

Diagnosis: these four outputs are registers that the block also reads. The placement step that adds an output buffer moves the port to a new net and leaves the port's name on the net that feeds the buffer. The netlist writer names a port's net after the port, so the written netlist joined the feeding net to the port again, and the buffer drove its own input::

    BUFx4_ASAP7_75t_R port_buffer_m_ref_tlast (.A(m_ref_tlast),
        .Y(port_buffer_net_m_ref_tlast));
    assign m_ref_tlast = port_buffer_net_m_ref_tlast;

The database itself was connected correctly, which is why timing, electrical and routing passed. Fix (commit e74e935): the ECO stage gives each port's net the port's name back after routing. A rename leaves the wires as they are, so nothing is rerouted. It renamed 37 port nets, and the final netlist has no ``assign`` statement.

F2: the verdict
---------------

The second run (commit e74e935) rebuilt the ECO, finish, GDS and view stages, whose views matched the committed ones, and signed off in 15 minutes at ``-j 8``::

    PASS  structure    6 of 6 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  electrical   13 of 13 items passed, 160 s
    PASS  slack        36 of 36 items passed, 163 s
    PASS  lvs          7 of 7 items passed, 263 s
    PASS  clocks       10 of 10 items passed, 555 s
    PASS  power        3 of 3 items passed, 602 s
    PASS  gatesim      24 of 24 items passed, 741 s
    PASS  ir           2 of 2 items passed, 775 s
    PASS  drc          3 of 3 items passed, 776 s
    PASS  mutants      2 of 2 items passed, 821 s
    PASS  rtl          7 of 7 items passed, 901 s
            note: not a full proof: 622 of 16575 compare points rest on 20000 random cycles (u_horizontal_even.g_tap[0].held[10], u_horizontal_even.g_tap[0].held[11], u_horizontal_even.g_tap[0].held[12] and 619 more)
    SIGNOFF PASS mariner_trr: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` has nothing to compare in a clone outside the project's tree. In the working tree at the same commit, ``signoff run signoff/mariner_trr.toml --only lock`` passes (2 of 2 items). Every project check run by ``make signoff`` passed: ``xcheck``, ``scan-sim``, ``check-final``, ``check-keepout-gds``, ``own-checks-damaged``, ``check-final-damaged`` and ``check-keepout-gds-damaged``.

.. list-table::
   :header-rows: 1

   * - Figure
     - F1 (163 x 116 um)
     - F2 (163.1 x 116.5 um)
   * - setup slack, ``func``, SS
     - +13.2 ps
     - +6.3 ps
   * - hold slack, FF
     - +3.8 ps
     - +0.8 ps
   * - clock latency, SS / skew / clock-pin slew at TT
     - 246 / 62 / 40.8 ps
     - 241 / 55.1 / 54.3 ps
   * - port-register skew, SS
     - 31.4 ps
     - 32.2 ps
   * - cells / cell area
     - 56,153 / 7,293.1 um2
     - 56,005 / 7,240.4 um2
   * - utilization
     - 54.08%
     - 53.30%
   * - SLVT
     - 8.17%
     - 7.78%
   * - wire length
     - 215,711 um
     - 217,065 um
   * - power at TT (macros)
     - 39.1 mW (21.6)
     - 39.1 mW (21.6)
   * - IR drop, VDD
     - 1.56%
     - 1.57%
   * - synthesized cells
     - 47,709
     - 47,781
   * - ports without a buffer
     - 3
     - 0
   * - RTL registers without a partner in the final netlist
     - 4
     - 0
   * - verdict
     - SIGNOFF FAIL (rtl, electrical)
     - SIGNOFF PASS

Setup slack is 7 ps below F1's. The worst path stays inside the even vertical lane (``u_vertical_even.pixel_operand[37]_reg`` to ``u_vertical_even.g_tap[3].held[19]_reg``), not at a port, and the placement started 10 ps further from the clock (-48.7 ps against -38.1 ps). The cause was not analysed further. Hold at FF is left at +0.8 ps on a trajectory SRAM address pin (``u_traj_buffer.address[7]_reg`` to ``addr_in[7]``). Both pass, but thinly, and both rest on the SRAMs' typical-only views.

Not run or not judged: antenna (the kit has no rules), the cross-level check (no hardened macro), DRC on 41 of the die's 204 windows (the command's sample), LVS without device extraction (no ASAP7 deck). The ECO stage's router was not exercised in this build (see E2).
