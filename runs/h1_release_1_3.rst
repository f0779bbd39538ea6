Run H1: release 1.3, first pass
===============================

H1 builds release 1.3 (specification, section Release 1.3) from synthesis on the main line, with ``build/`` under a cache folder and the flow at 7 threads. Flow commits: bd5f849 (south pins one M5 track wide), f33b6d3 (V1 pads inside the cells' M1 pins, grid M3 via pads kept clear while routing) and 3b35a6d (hold buffers on the extracted wires in the ECO stage). Synthesis to hand-off views took about 80 minutes; the ECO stage, which 3b35a6d changed, ran a second time from the routed database.

Flow figures (OpenROAD on the extracted parasitics, typical-only SRAM views, estimates)
--------------------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First ECO (commit f33b6d3)
     - Second ECO (commit 3b35a6d)
   * - Setup at SS, ``func``
     - +5.27 ps
     - +5.27 ps
   * - Hold at FF, ``func`` and ``shift``
     - +3.23 ps (``u_traj_buffer.u_sram.u_macro/addr_in[1]``), under the 5 ps block margin
     - +7.23 ps, 6 buffers on the extracted wires (``make check-hold-margin`` passes)
   * - Detailed route markers
     - 0
     - 0
   * - Hold cells (``make check-hold-cells``), second ECO
     - not read
     - 861, limit 1,628
   * - Cells, cell area, utilization (``make check-final``, finish stage)
     - not read
     - 53,190 cells, 6,995.4 um2, 51.50%, SLVT 8.05%

Spacing at short edges (``make check-short-edges``, whole layout)
-----------------------------------------------------------------

83 markers of M1.S.2 and none of the other 16 rules, in both ECO passes. Each is a V1 pad on the M2 track along the edge of the top or bottom bar of a C-shaped output pin (AND4x1, AND5x1, OR5x1 in each Vt, and the ICGx1 GCLK pin): the pad sticks 11 nm into the pin's notch, and the bar edge left beside it (25 to 29 nm) faces the cell's own shape 18 nm away. On the flow's stock gcd block, a probe not committed, the same deck gave 121 markers before the routing changes and 1 after (84 M1.S.2, 19 M1.S.4, 10 M1.S.5 and 8 M3.S.2 before).

Sign-off of the second ECO pass
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 29294ab ended SIGNOFF FAIL. Its ``record`` rows were not kept; ``signoff.csv`` still holds release 1.2's.

- Passed: lock, rebuilt (8 of 8 against ``views/1.3``), size, design, placement, grid, electrical, slack (36 of 36), corners, lvs, exceptions, constrained, sdc, bench, coverage, macros, routing, mutants, faults (7 of 7).
- Open: ``drc``, 4 of 5 items: the kit's deck passes on its windows and the own item ``own/short_edges/M1.S.2`` has the 83 markers above (``signoff/pending``).
- Failed because the final netlist declared ``hold_leftover13924`` to ``hold_leftover13929`` both as wires and as instances, since ``insert_buffer`` gave a buffer and its new net one name: gatesim, equiv, rtl, structure, crossings, frozen, power, ir, goals (no power figure) and, on those nets, parasitics. The own check ``make scan-sim`` failed on the same names. Commit d5095c4 names the nets ``hold_leftover_net*``; its rebuild from the ECO stage has not been signed off.
- Failed on the layout: ``clocks``, 7 of 10 items. Port-register skew 60.5 ps at SS against 44.4 ps (2 of 162 port registers, ``u_splat_cross.deviation[21]_reg`` at 223.6 ps against a mean of 284 ps), and clock-pin slew 77.8 ps at TT against 60 ps at one of 5,139 pins (``u_line_buffer.g_buffer[0].u_sram.read_done_reg/CLK``), in both modes. Release 1.2 had 37.1 ps and 38.6 ps. The cause has not been found.
- Own checks: 15 of 18 passed. ``check-short-edges`` failed on the 83 markers; ``check-short-edges-damaged`` failed because it asked for exactly one failing rule, which a layout with open M1.S.2 markers never gives (changed in d5095c4); ``scan-sim`` failed on the netlist names.

Rebuild of the ECO stage at commit d5095c4
------------------------------------------

``make views`` from the routed database again: hold at FF +7.23 ps and setup at SS +5.27 ps (flow figures), the hold buffers' nets are ``hold_leftover_net*``, and ``make check-short-edges-damaged`` passes (the damage adds one M2.S.2 marker to the 83 M1.S.2). The timing views differ from the first pass's in some arc values and were copied to ``views/1.3`` again; the abstract, constraints and chain description are the same. No sign-off of this build has run.
