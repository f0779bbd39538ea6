G1: first pass of release 1.2
=============================

G1 is the first implementation of release 1.2 from synthesis, in a clean clone with ``build/`` under a cache folder and the flow at 7 threads, beside the release 1.1 rebuild (run F7) at 8. It carries every lever that the breakdown of release 1.1 supports: the configuration registers and the command word behind clock gates (commit 704907b), the scan order from the clock-gate groups, the clock tree of run C2, and hold repair with delay cells at a margin set from the drift measured in run F5 (commit 9c54905). The levers were judged at the clock tree stage and at global route against a build of the same RTL through release 1.1's flow (R12a, commit 94d3887, the RTL before the clock gating), and the pass then went on to sign-off.

Clock tree stage and global route
---------------------------------

``make groute`` stopped at the global route, and the figures were read before the detailed router ran. Power is an estimate at TT with the workload activity of run F5 on placement parasitics (clock tree stage) and on the global route (global route), with ``report_power``. It counts a gated register's clock pin at the full clock rate, so it does not see the saving of the new clock gates, and it is a comparison, not a sign-off figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12a (release 1.1's flow)
     - G1a (first tree)
     - G1
   * - Cells, cell area at the clock tree stage
     - 56,570, 7,308.6 um2
     - 52,842, 6,958.1 um2
     - 52,921, 6,967.8 um2
   * - Hold cells at the clock tree stage (0 ps margin in G1)
     - 3,312 BUFx2 (10 ps margin)
     - 550 (494 delay cells)
     - 574 (532 delay cells)
   * - Setup at SS, clock tree stage after repair
     - -34.8 ps
     - -19.3 ps
     - -6.6 ps
   * - Register clock arrival at SS (placement estimate)
     - 261.7 to 341.4 ps
     - not measured
     - 290.5 to 387.6 ps
   * - Worst clock-pin slew at TT (placement estimate, limit 60 ps at sign-off)
     - 36.3 ps
     - 60.1 ps
     - 51.1 ps
   * - Estimated power, sequential, combinational, clock (clock tree stage)
     - 5.98, 5.89, 6.38 mW (18.25)
     - 5.99, 5.45, 4.60 mW (16.04)
     - 5.98, 5.49, 4.62 mW (16.09)
   * - Cells, cell area at global route
     - 56,893, 7,338.6 um2
     - 53,387, 7,015.5 um2
     - 53,473, 7,026.6 um2
   * - Hold cells at global route (12 ps margin in G1, 10 ps in R12a)
     - 3,429
     - 889 (832 delay cells)
     - 919 (876 delay cells)
   * - Setup at SS, hold at FF (global route)
     - -10.9 ps, +10.0 ps
     - -3.1 ps, +12.0 ps
     - -1.9 ps, +11.6 ps
   * - Overflow, usage (global route)
     - 0, 15.6%
     - 0, 15.0%
     - 0, 15.1%
   * - Estimated power, sequential, combinational, clock (global route)
     - 6.01, 6.30, 6.55 mW (18.86)
     - not measured
     - 6.01, 5.87, 4.79 mW (16.67)

The first tree (G1a) left 60.1 ps at ``u_line_buffer.g_buffer[0].u_sram.read_done_reg/CLK``, the pin that was also release 1.1's worst (54.3 ps at sign-off, and 54.3 ps on its own clock tree stage estimate). The flop is ungated and hangs on an inner node of the register tree, a BUFx8 with ten loads that also drives two SRAM clock buffers 25 um away, which the tree builder sizes for the buffers below it. The clock tree stage now makes every tree buffer whose loads see more than 55 ps at SS one size larger, up to BUFx24, until none does. In G1 it resized ten buffers, and the pin came to 51.1 ps at TT on the estimate. Setup at the clock tree stage came out 12.7 ps better than in G1a, and the resizing is the only change at that stage.

G1a also had no obstruction over the keep-out above M5. G1 routes with M6 and M7 blocked over the box and opens them again after routing (PWR-03), which moved global-route usage by 0.1 point and no overflow.

The estimated clock power fell by 1.8 mW and the combinational power by 0.4 mW (fewer hold buffers and repair buffers) at global route, 2.2 mW of estimated power in all, against the 1.75 mW that the target needs. The hold cells fell from 3,429 to 919 at global route, because the scan links no longer need them (PWR-08), and one delay cell takes the place of two or three buffers.

Routing and the routed ECO round (PWR-01)
-----------------------------------------

``make views`` then ran the detailed route, the ECO stage, finish, GDS and views in 117 minutes, the detailed route taking 66 of them, beside run F7. The router ended with 0 markers after ten passes (13,775, 1,548, 932 and 20 markers after the first four, one marker for the next five). Hold before and after detailed routing, at FF on the worst endpoint of either mode:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Hold cells added
   * - Global route, after repair to 12 ps (route estimate)
     - -1.9 ps
     - +11.6 ps
     - 345 (919 in all)
   * - Detailed route, extracted
     - +17.8 ps
     - +3.6 ps
     - 0
   * - Routed ECO round to 7 ps (extracted)
     - +17.8 ps
     - +7.0 ps
     - 1 (2 nets rerouted, 0 markers)

The drift from the route estimate to the extracted design took 8.0 ps off the worst hold endpoint, more than the 6.4 ps at the first percentile of run F5, and the ECO round mended the two endpoints left under 7 ps with one buffer. The large repairs of runs E1 and E4 did not recur.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in the same clone, with the project's lock beside it, at commit 53c6b37 (the flow of commit 2729b9b and the committed views), took 18 minutes::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       5 of 5 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  slack        36 of 36 items passed, 129 s
    PASS  clocks       10 of 10 items passed, 388 s
    PASS  power        3 of 3 items passed, 628 s
    PASS  drc          3 of 3 items passed, 631 s
    PASS  mutants      2 of 2 items passed, 705 s
    PASS  ir           2 of 2 items passed, 728 s
    PASS  rtl          7 of 7 items passed, 971 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 120 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mariner_trr: 31 passed; not applicable: antenna, levels, record

All 15 own checks passed, each damaged run failing for its stated reason, among them ``PASS hold cells: 920 in build/flow/6_final.odb, within the limit of 1628 (half of 3256 in signoff/release_1_1/hold_cells.txt)``, ``PASS reserved tracks M6: 260 of 260 still free over the keep-out`` with the same for M7 (258 of 258), ``SCAN SHIFT PASS 8 chains, 899 shift cycles at 10 ns`` and hold at FF of +7.03 ps in both modes against the 5 ps margin.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command unless named)
     - Release 1.1 (F7)
     - Release 1.2 (G1)
   * - Block's own power on the workload at TT (goal at most 15.8 mW)
     - 17.529 mW
     - 14.958 mW (-14.7%)
   * - SRAM figure (goal within 1% of release 1.1's)
     - 21.625 mW
     - 21.626 mW
   * - Total power
     - 39.154 mW
     - 36.584 mW
   * - Cell area (goal at most 7,264.6 um2), cells
     - 7,264.6 um2, 56,191
     - 7,026.7 um2, 53,474
   * - Hold cells (``make check-hold-cells``, at most 1,628)
     - 3,256
     - 920 (876 HB4xp67, 44 BUFx2)
   * - Setup at SS, hold at FF
     - +6.2 ps, +7.4 ps
     - +17.8 ps, +7.0 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 54.3 ps
     - 38.6 ps
   * - Port-register skew in ``func`` at SS (limit 44.4 ps)
     - 32.0 ps
     - 37.1 ps
   * - Mean clock arrival at the registers, SS and FF
     - 241.4 ps, 140.6 ps
     - 284.2 ps, 156.9 ps
   * - Clock skew
     - 54.3 ps
     - 99.7 ps
   * - Static IR drop, VDD and VSS (limit 2.5%)
     - 1.57%, 1.10%
     - 1.55%, 2.31%
   * - Utilization of the free area (``make check-final``)
     - 53.48%
     - 51.73%
   * - Wire length
     - 219,455 um
     - 213,490 um
   * - M6 and M7 tracks free over the keep-out (``make keepout-tracks``)
     - 260 and 258 of 313
     - 265 and 273 of 313

Breakdown of release 1.2
------------------------

``make breakdown`` on G1's final database and sign-off run, against run F7's for release 1.1. The groups add up to the sign-off's figures.

.. list-table::
   :header-rows: 1

   * - Group (mW, TT, workload)
     - Release 1.1 (F7)
     - Release 1.2 (G1)
   * - Clock buffers
     - 5.573 (748)
     - 3.953 (812)
   * - Dummy loads
     - 0.366 (384)
     - 0 (0)
   * - Clock gates
     - 0.187 (129)
     - 0.196 (141)
   * - Register clock pins
     - 4.495
     - 4.067
   * - Registers, data and leakage
     - 1.523
     - 1.535
   * - Hold buffers and delay cells
     - 0.384 (3,256)
     - 0.158 (920)
   * - Port buffers
     - 0.040
     - 0.038
   * - Other repair buffers
     - 2.037 (7,020)
     - 2.000 (7,229)
   * - Combinational logic
     - 2.924
     - 3.011
   * - Block's own
     - 17.529
     - 14.958
   * - Sign-off groups: clock, sequential, combinational
     - 6.126, 6.018, 5.385
     - 4.149, 5.601, 5.208

The clock tree gave 1.99 mW of the 2.57 mW, the registers' clock pins 0.43 mW (303 flops now behind clock gates), and the hold cells 0.23 mW. The tree has 669 BUFx6f, 93 BUFx4, 39 BUFx8, 10 BUFx12 and one BUFx24 (an inner node of the register tree, resized by the clock slew step), and 141 clock gates, with 6 to 12 buffer levels above the registers (mean 7.8, against 5 to 7). Register clock arrival is 253.9 to 361.6 ps at SS and 121.0 to 176.0 ps at FF, SRAM clock pins 318.5 to 363.5 ps at SS. Hold cells by path: 122 on scan links (1,832 in release 1.1), 465 at SRAM inputs (1,058), 205 at register data inputs (336), 124 on other logic (29) and 4 on ``scan_en`` (1).

What G1 left open or thin
-------------------------

- The VSS drop rose from 1.10% to 2.31% of the 2.5% limit. Its worst point is the tree's root buffer ``clkbuf_0_clk`` (BUFx6f) at (74.6, 53.7) um, just below the south-east corner of the keep-out, where the grid has no M1 to M5 shapes. Keeping the tree's root buffers off the keep-out's edge would take this back. It was not tried.
- The port-register skew in ``func`` rose from 32.0 to 37.1 ps of the 44.4 ps limit, and the clock skew from 54.3 to 99.7 ps. Hold holds its margin, and setup gained 11.6 ps.
- ``rtl`` rests 623 of its 16,641 compare points on random runs, as in release 1.1.
- G1 was built by two make commands in one clone (``make groute`` and then, after the clock slew commit, ``make groute`` again for the clock tree and global route and ``make views``), and signed off by a third. No stage ran twice on the same inputs, but one ``make signoff`` from a clean clone of the release commit was not run.

G2: release run
---------------

With G1's figures committed in ``runs/signoff.csv`` (commit 2980bd3), ``signoff run signoff/mariner_trr.toml --release`` ran on G1's build in the same clone, into its own folder, in 19 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 108 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       12 of 12 items passed, 324 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mariner_trr: 32 passed; not applicable: antenna, levels

Every fault of the project's own checks was caught, the five that run only at a release among them (the wire over the keep-out on the final database, the two four-state damages and the two scan damages), and every recorded figure came out equal to G1's.
