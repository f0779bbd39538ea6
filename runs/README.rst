Runs
====

Every run of the flow that decided something is listed here, failed ones too. Timing is setup and hold at SS (0.63 V, 100 C) in ``func``, from OpenROAD after placement with estimated parasitics and ideal clocks, with the macros' typical-only Liberty, so every figure is an estimate until the sign-off run. Utilization follows the specification's formula (standard cells over the core less macros, halos and keep-out). Overflow is from the global-route estimate at placement. The RTL and flow columns give the commits whose files the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Flow
     - Stage
     - ZONES
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
   * - P1
     - 1edafe0
     - e77b54f
     - placement
     - 4
     - 51,576
     - 49.9%
     - -112.4
     - -14,199
     - +1.4
     - 0
     - not routed
   * - P2
     - 1edafe0
     - e77b54f, Booth, area script
     - placement
     - 4
     - 67,672
     - 60.6%
     - -57.9
     - -11,683
     - +1.4
     - 0
     - not routed
   * - P3
     - 1edafe0
     - e77b54f, Booth, speed script
     - placement
     - 4
     - 55,126
     - 52.2%
     - -140.8
     - -21,829
     - +1.3
     - 0
     - not routed
   * - P4
     - e57326a
     - e77b54f, Booth, area script
     - placement
     - 4
     - 62,565
     - 59.4%
     - -41.8
     - -3,205
     - +1.5
     - 0
     - not routed
   * - P5
     - e57326a
     - b9ad72b
     - placement
     - 4
     - 53,951
     - 52.9%
     - -39.1
     - -3,175
     - +1.4
     - 0
     - not routed

   * - P6
     - e57326a, ZONES = 2
     - b9ad72b
     - placement
     - 2
     - 48,412
     - 47.0%
     - -42.9
     - -3,305
     - +2.3
     - 0
     - not routed
   * - P7
     - e57326a, ZONES = 3
     - b9ad72b
     - placement
     - 3
     - 50,915
     - 49.8%
     - -38.1
     - -3,002
     - +1.4
     - 0
     - not routed
   * - P8
     - 4573613
     - 4573613
     - placement
     - 3
     - 50,915
     - 49.8%
     - -38.1
     - -3,002
     - +1.4
     - 0
     - not routed
   * - C1
     - 4573613
     - 803ce5f
     - clock tree
     - 3
     - 55,772
     - 53.8%
     - -6.9
     - -76
     - -3.6 (FF)
     - not routed
     - not routed
   * - R1
     - 4573613
     - 803ce5f
     - global route; detailed route not finished
     - 3
     - 56,153
     - 54.0% (estimate)
     - -1.4
     - not recorded
     - +9.6 (FF)
     - 0
     - 13,909, 1,690 and 1,059 after passes 0 to 2; not finished
   * - R2
     - 4573613
     - 803ce5f
     - detailed route to 0 markers, then stopped in fill (DPL-0050); no database written
     - 3
     - 56,153
     - 54.1% (estimate)
     - -1.4 (global route)
     - not recorded
     - +9.6 (FF, global route)
     - 0
     - 0 after 7 passes
   * - R3
     - 4573613
     - a434366
     - routing in the clean clone of F1, extracted
     - 3
     - 56,153
     - 54.08%
     - +13.2
     - 0
     - +3.8 (FF)
     - 0
     - 0
   * - E1
     - 4573613
     - dad7e88
     - ECO on R3: 42 port buffers, 91 hold buffers; stopped with DRT-1231 in its third routing pass
     - 3
     - 56,286 (not written)
     -
     -
     -
     -
     -
     - 724 after pass 1
   * - F1
     - 4573613
     - e046175
     - full sign-off of R3 with ``ECO=skip``: SIGNOFF FAIL on ``rtl`` and ``electrical``, both pending
     - 3
     - 56,153
     - 54.08%
     - +13.2
     - 0
     - +3.8 (FF)
     - 0
     - 0 (sign-off routing and DRC)
   * - R4
     - 61fe126
     - 78c5fa1 (stages to routing), ca6ab58 (rebuild)
     - routing at the frozen outline 163.1 x 116.5 um with port buffers from placement, extracted; built twice with the same figures, the second time with port buffers named without brackets
     - 3
     - 56,005
     - 53.30%
     - +6.33
     - 0
     - +0.83 (FF)
     - 0
     - 0
   * - E2
     - 61fe126
     - 8fb945f, d891f77
     - ECO on the first R4 database with a 2 ps hold margin: stopped on a net left without wires, then one net rerouted and stopped by hand in pass 2
     - 3
     - 56,005
     - 53.30%
     - +6.33
     - 0
     - +0.83 (FF)
     - 0
     - 770 after passes 0 and 1
   * - F2
     - 61fe126
     - e74e935
     - full build and sign-off at the frozen outline: SIGNOFF PASS, 28 checks (the first run, F2a at a3769d6, failed ``structure``, ``equiv`` and ``rtl`` on 4 output nets)
     - 3
     - 56,005
     - 53.30%
     - +6.3
     - 0
     - +0.8 (FF)
     - 0
     - 0 (sign-off routing and DRC)
   * - E3
     - 61fe126
     - d30070e
     - ECO on the F2 routed database with the clock routing rule dropped and a 7 ps hold margin: six hold buffers, 13 nets routed
     - 3
     - 56,011
     - 53.31%
     - +6.32
     - 0
     - +7.35 (FF)
     - 0
     - 0 after 3 passes
   * - F3
     - 61fe126
     - d30070e (to routing), 9a8f1e6 (ECO on), c179562 (views)
     - rebuild for the review of F2 and its sign-off: SIGNOFF PASS, 29 checks, ECO of 8 hold buffers routed (the first sign-off, F3a at 435d74d, failed ``rebuilt`` and showed hold +4.7 ps on ``rst_n``)
     - 3
     - 56,013
     - 53.31%
     - +6.2
     - 0
     - +7.4 (FF)
     - 0
     - 0 (sign-off routing and DRC)
   * - F4
     - 61fe126
     - 51ed9f6 (release 1.0)
     - release run of 1.0 from a clean clone, ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS, 31 checks, every figure and every hand-off checksum equal to F3's
     - 3
     - 56,013
     - 53.31%
     - +6.2
     - 0
     - +7.4 (FF)
     - 0
     - 0 (sign-off routing and DRC)
   * - E4
     - 61fe126 + eco/rtl.patch
     - 85ea479
     - ECO of release 1.1 on the F4 database: 174 cells, 255 nets; stopped once on DRT-1231 (E4a before it at 4 threads), then 314 markers unchanged over 57 passes
     - 3
     - 56,187
     - 53.48%
     - +6.24
     - 0
     - -1.88 (FF, broken new-net parasitics)
     - 0
     - 314
   * - E5
     - 61fe126 + eco/rtl.patch
     - d6fd57e
     - ECO with the release nets over new cells routed again (385): 640 nets to 0 markers in 5 passes, hold short on a new scan link
     - 3
     - 56,187
     - 53.48%
     - +6.24
     - 0
     - -0.84 (FF)
     - 0
     - 0 after 5 passes
   * - F5a
     - 61fe126 + eco/rtl.patch
     - b6fa879
     - first sign-off of release 1.1, beside release 1.0's, which passed: ECO hold repaired after the route, but its in-place extraction dropped every router patch, so ``routing``, ``drc`` and ``lvs`` failed
     - 3
     - 56,191
     - 53.48%
     - +6.2
     - 0
     - +7.4 (FF)
     - 0
     - 15,235 M2 min-area and others (sign-off routing)
   * - F5
     - 61fe126 + eco/rtl.patch
     - 2de0917 (release stages), 1dec6c0 (ECO and views), a4ca591 (sign-off)
     - ``make signoff`` in a clean clone: release 1.0 rebuilt with its eleven checksums and SIGNOFF PASS (30 checks), release 1.1 SIGNOFF PASS (31 checks, ``frozen`` and goals among them), 24 own checks pass
     - 3
     - 56,191
     - 53.48%
     - +6.2
     - 0
     - +7.4 (FF)
     - 0
     - 0 (sign-off routing and DRC)
   * - F6
     - 61fe126 + eco/rtl.patch
     - bc4ef8a (F5's build)
     - release run of the ECO configuration, ``signoff run signoff/mariner_trr_eco.toml --release``: SIGNOFF PASS, 32 checks, six faults caught, every figure equal to F5's
     - 3
     - 56,191
     - 53.48%
     - +6.2
     - 0
     - +7.4 (FF)
     - 0
     - 0 (sign-off routing and DRC)
   * - C2
     - 94d3887
     - 94d3887 with the tree's arguments varied
     - clock tree on one placement of the main line, before repair: BUFx6f roots and BUFx4 leaves without dummy loads at 4.19 mW of estimated clock power against 6.38 mW, the same worst slew
     - 3
     - 51,632 placed
     - 49.9% placed
     - not repaired
     -
     -
     - 0 (placement estimate)
     - not routed
   * - F7
     - ac842db
     - ac842db
     - release 1.1 rebuilt by one ``make signoff`` in a clean clone with no lock beside it (``lock`` N/A): releases 1.0 and 1.1 SIGNOFF PASS, 24 own checks pass, 22 checksums equal to the release notes
     - 3
     - 56,191
     - 53.48%
     - +6.2
     - 0
     - +7.4 (FF)
     - 0
     - 0 (sign-off routing and DRC)
   * - G1a
     - 704907b
     - 9c54905
     - first release 1.2 pass to global route: worst clock-pin slew 60.1 ps (TT estimate) at an ungated flop on an inner tree node, so the tree stage gained the slew step
     - 3
     - 53,387
     - 51.65%
     - -3.1 (global route)
     - -7.0
     - +12.0 (FF)
     - 0
     - not routed
   * - G1
     - 704907b
     - 2729b9b (signed off at 53c6b37)
     - release 1.2 from synthesis in a clean clone: hold cells 920, block's own power 14.96 mW, SIGNOFF PASS (31 checks, ``frozen``, goals and faults among them), 15 own checks pass
     - 3
     - 53,474
     - 51.73%
     - +17.8
     - 0
     - +7.0 (FF)
     - 0
     - 0 (sign-off routing and DRC)
   * - G2
     - 704907b
     - 2980bd3 (G1's build)
     - release run on G1's build, ``signoff run signoff/mariner_trr.toml --release``: SIGNOFF PASS, 32 checks, lock, 12 of 12 faults and 18 of 18 recorded figures equal to G1's
     - 3
     - 53,474
     - 51.73%
     - +17.8
     - 0
     - +7.0 (FF)
     - 0
     - 0 (sign-off routing and DRC)
   * - G3
     - 704907b
     - 2980bd3
     - release 1.2 rebuilt by one ``make signoff`` in a clean clone beside the lock: SIGNOFF PASS, 32 checks, lock and 18 of 18 recorded figures among them, 15 own checks pass, 11 checksums equal to the release notes
     - 3
     - 53,474
     - 51.73%
     - +17.8
     - 0
     - +7.0 (FF)
     - 0
     - 0 (sign-off routing and DRC)
   * - G4
     - 704907b
     - 09969b6 (G3's databases)
     - the bench after release 1.2 on G3's netlists, ``--only lock,design,bench,gatesim,coverage,mutants``: all six pass, 24 of 24 gate-level runs, 29 of 30 and 19 of 20 mutants caught
     - 3
     - 53,474
     - 51.73%
     - as G3
     - as G3
     - as G3
     - as G3
     - as G3
   * - G5
     - 704907b
     - 09969b6 (G3's build)
     - the release bars with the improved bench, ``signoff run signoff/mariner_trr.toml --release`` on a copy of G3's flow folder: SIGNOFF PASS, 32 checks, 13 of 13 faults (the line count without reset among them), 18 of 18 recorded figures equal
     - 3
     - 53,474
     - 51.73%
     - +17.8
     - 0
     - +7.0 (FF)
     - 0
     - 0 (sign-off routing and DRC)
   * - H1
     - 704907b
     - 3b35a6d
     - release 1.3 from synthesis (pins one track wide, short-edge routing, ECO hold on extracted wires), then ``make signoff``: SIGNOFF FAIL (netlist names of the ECO's hold buffers, clock skew and slew), ``drc`` open on 83 M1.S.2 markers of the own deck
     - 3
     - 53,190
     - 51.50%
     - +5.27
     - 0
     - +7.23 (FF)
     - 0
     - 0 (router); kit's deck passes on its windows, own deck 83 M1.S.2
   * - H2
     - 704907b
     - ebad8cf
     - release 1.3 from H1's global route (notch strips while routing, clock pins judged in the ECO stage), then ``make signoff``: SIGNOFF OPEN, ``routing`` open on one M3 marker at the keep-out's edge
     - 3
     - 53,281
     - 51.56%
     - +8.36
     - 0
     - +7.41 (FF)
     - 0
     - 1 (router, keep-out obstruction); own deck 0; kit's deck on all windows fails on 13 rules (stock list)

P8 is ``make place`` on the committed files, and repeats P7 exactly, as did ``make ci`` from a clean clone (50,915 cells, -38.1 ps). From C1 on, timing is reported at SS for setup and at FF for hold, with propagated clocks. ``p8_placement.png`` is its placement, drawn by ``flow/picture.py`` from the flow's box list; ``layout.png`` is the routed F3 layout and ``layout_units.png`` its cells coloured by unit, both drawn by ``flow/layout_picture.py`` from the final database and DEF (``make picture``).

From R3 on, timing is from extracted parasitics; the F1 to F6 figures are the sign-off command's (``signoff.csv`` holds F3's for release 1.0 and F5's for release 1.1), the others OpenROAD's. ``layout_1_1.png`` is the routed layout of release 1.1 (F5) with the cells that its ECO added in blue (``make eco-picture`` at its commit), and ``layout_1_2.png`` the routed layout of release 1.2 (G1, ``make picture``). From F7 on, ``signoff.csv`` holds the main line's figures: G1's for release 1.2 at its commit, and H2's for release 1.3 since.

Records: ``p1_first_placement.rst``, ``p2_p5_lane_products.rst``, ``p5_p7_zones.rst``, ``c1_clock_tree.rst``, ``r1_route.rst``, ``r2_route_fill.rst``, ``r3_route.rst``, ``e1_eco.rst``, ``f1_signoff.rst``, ``e2_eco.rst``, ``f2_signoff.rst``, ``e3_eco.rst``, ``f3_signoff.rst``, ``f4_release.rst``, ``e4_eco.rst`` (E4, E5 and the ECO stage of F5a and F5), ``f5_signoff.rst`` (F5a, F5 and F6), ``c2_clock_tree.rst``, ``f7_rebuild.rst``, ``g1_release_1_2.rst`` (G1a, G1 and G2), ``g3_rebuild.rst`` (G3, G4 and G5), ``h1_release_1_3.rst``, ``h2_release_1_3.rst``.
