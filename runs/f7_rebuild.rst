F7: release 1.1 rebuilt by one command
=======================================

Release 1.1 was signed off in run F5, which was built in three make commands at three commits (RV-11). F7 is ``make signoff`` run once, in a clean clone of commit ac842db (the newest release 1.1 commit, whose sources equal a4ca591's), with ``build/`` a link to a cache folder and the flow at its pinned 8 threads. The clone was made where no lock folder sits beside it, because the project's lock now holds release 1.1's vectors in ``tests/cases/`` and a clone of an older commit would fail it (PWR-02). ``lock`` therefore compared nothing::

    N/A   lock         there is no ../shared/lock, so nothing was compared

The command rebuilt release 1.0 from synthesis, applied the ECO of release 1.1, built both hand-off sets, ran the sign-off command on both configurations and ran the 24 own checks of both releases. It ended with exit status 0 after 193 minutes (11,589 s), beside the first pass of release 1.2 (run G1) at 7 threads. The line count ECO stage took 39.0 minutes of it.

Result
------

::

    SIGNOFF PASS mariner_trr: 30 passed; not applicable: lock, frozen, antenna, levels
    SIGNOFF PASS mariner_trr_eco: 31 passed; not applicable: lock, antenna, levels

``record`` passed with 16 of 16 items in both configurations, so every main figure lies within 2% of ``runs/signoff.csv``, and the figures below are those of the README and the release notes. All 24 own checks passed, each damaged run among them failing for its stated reason.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command)
     - Release 1.0, F7
     - Release 1.1, F7
     - Release 1.1, F5 (README, release notes)
   * - Setup at SS, hold at FF
     - +6.2 ps, +7.4 ps
     - +6.2 ps, +7.4 ps
     - +6.2 ps, +7.4 ps
   * - Cells, cell area
     - 56,013, 7,241.0 um2
     - 56,191, 7,264.6 um2
     - 56,191, 7,264.6 um2
   * - Power, of which macros (TT, workload)
     - 39.098 mW, 21.625 mW
     - 39.154 mW, 21.625 mW
     - 39.154 mW, 21.625 mW
   * - Clock-pin slew, port-register skew
     - 54.3 ps, 32.4 ps
     - 54.3 ps, 32.0 ps
     - 54.3 ps, 32.0 ps
   * - Static IR drop
     - 1.57%
     - 1.57%
     - 1.57%
   * - Cycles a line, gapless and paced
     - 272, 284.38
     - 272, 284.38
     - 272, 284.38
   * - DRC
     - 0
     - 0
     - 0

``make checksums`` and ``make eco-checksums`` in the clone gave all eleven SHA-256 of release 1.0's hand-off set and all eleven of release 1.1's exactly as the release notes list them (22 of 22).

Breakdown of release 1.1 (PWR-06)
---------------------------------

``make breakdown`` on F7's release 1.1 final database and its sign-off run, on the workload at TT. The per-instance groups add up to the sign-off's figures to 0.0001 mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
   * - Clock buffers (635 BUFx12, 113 BUFx8)
     - 748
     - 5.573
   * - Dummy loads on the clock tree
     - 384
     - 0.366
   * - Clock gates
     - 129
     - 0.187
   * - Registers, clock pins (data activity set to zero)
     - 5,141
     - 4.495
   * - Registers, data and leakage
     -
     - 1.523
   * - Hold buffers
     - 3,256
     - 0.384
   * - Port buffers
     - 156
     - 0.040
   * - Other repair buffers
     - 7,020
     - 2.037
   * - Combinational logic
     - 39,357
     - 2.924
   * - Block's own power (``power_mw - macro_power_mw``)
     -
     - 17.529
   * - SRAMs (stated 20.5 mW, and 1.125 mW of leakage and pin switching from their Liberty copies)
     - 8
     - 21.625

The sign-off's own groups are clock 6.126, sequential 6.018 and combinational 5.385 mW, with internal 11.391, switching 6.138 and leakage 1.125 mW. Of the clock nets' 2.653 mW of switching, 0.904 mW charges the register clock pins, 0.786 mW the wires, 0.316 mW the tree buffers' inputs, 0.277 mW the dummy loads and 0.207 mW the SRAM clock pins. The clock network with the registers' clock pins is thus 10.6 mW, 61% of the block's own power, and the levers of release 1.2 were chosen there.

Hold cells by the path that they sit on, following each chain of hold cells through buffers and inverters to its sinks: 1,832 on scan links alone, 1,058 on SRAM inputs (636 of them through a flop's output inverter), 336 on register data inputs, 29 on other logic and 1 on ``scan_en``, and none on a port. The scan links are stitched by stripes of the die, and on release 1.0's database, which has the same chains less the 24 flops of the line count, 54% of the links join flops on different clock nets.

Clock tree: 748 buffers in 5 to 7 levels above the registers (3,388 registers at depth 5, 1,164 at 6, 589 at 7), 129 clock gates with 10 to 69 registers each, 591 registers ungated, 553 leaf nets with 1 to 24 registers. Register clock arrival 235.6 to 291.2 ps at SS (late) and 118.0 to 152.7 ps at FF (early), SRAM clock pins 260.3 to 312.2 ps at SS. The sign-off gives 54.3 ps of skew, 54.3 ps of clock-pin slew at TT and 32.0 ps of port-register skew.

Tracks over the keep-out (``scripts/keepout_tracks.tcl``): 260 of the 313 M6 tracks and 258 of the 313 M7 tracks are free, as in run F3. Four signal nets cross the box on M6 and fifteen on M7.

References for release 1.2
--------------------------

``make release-1-1-references RELEASE_1_1_FLOW=<F7's build/eco/flow> RELEASE_1_1_RUN=F7`` wrote the hold-cell count (3,256), the list of free tracks and the die, rows, macros and pins into ``signoff/release_1_1/``. They equal the files written earlier from F5's database in every line but the name of the run in their first line. The die, rows and pins alone do not make a start that the sign-off's ``[frozen]`` table takes: tried on release 1.1's build, it stopped with ``holds no cell in mariner_trr``. With the eight macros in COMPONENTS it passed, and so did a file with one macro, the smallest it took. The committed file keeps all eight, so that ``placement`` in the table also holds the macros where release 1.1 has them. Without the rows it failed ``outline``, because the core box is taken from them.
