C2: a clock tree built for power
================================

Release 1.1 spends 6.13 mW of its 17.53 mW in the clock network (run F5, sign-off at TT on the workload), and its registers' clock pins another 4.50 mW (``make breakdown``). The tree has 635 BUFx12 and 113 BUFx8 buffers and 384 dummy loads for 5,141 flops and 129 clock gates. Walking the tree showed where the BUFx12 sit: every gated group gets a tree of its own, an H-tree whose root and first level take the root buffer. A group of 17 flops under one gate thus had three BUFx12, one at the gate and two driving 7 and 10 flops, and a dummy load::

    u_vertical_odd.g_operand_group[3].u_gate.u_cell ICGx1_ASAP7_75t_L
      clkbuf_0_u_vertical_odd.g_operand_group[3].u_gate.gated_clk BUFx12_ASAP7_75t_L   27 sinks
        clkbuf_1_1__f_u_vertical_odd.g_operand_group[3].u_gate.gated_clk BUFx12_ASAP7_75t_L   10 sinks
        clkbuf_1_0__f_u_vertical_odd.g_operand_group[3].u_gate.gated_clk BUFx12_ASAP7_75t_L   17 sinks
          clkload68 INVx6_ASAP7_75t_R (dummy load)

The root buffer therefore decides most of the tree's power, not the buffer list. ``-tree_buf`` left the BUFx12 in place (C2a, C2b).

Runs
----

Each run built the tree on one placement of the main line at commit 94d3887 (release 1.1's RTL through the release flow, 51,632 cells, in a scratch folder), with the SRAM clock pins left off, and was measured on placement parasitics: clock power at TT with the workload activity of run F5 (``report_power``, group Clock), the range of clock arrival at the register clock pins at SS, and the worst clock-pin slew at TT, whose limit at sign-off is 60 ps. Power and slew are estimates, and slew grows on the routed design (release 1.1: 36 ps estimated here, 54.3 ps at sign-off, at other pins).

.. list-table::
   :header-rows: 1

   * - Run
     - Root, leaf, buffer list
     - Other
     - Clock power
     - Arrival at SS
     - Worst slew at TT
   * - C2-base
     - BUFx12, BUFx8 (chosen by the tool), x4 to x12
     - release 1.1's settings, dummy loads
     - 6.38 mW (0.26 mW of SRAM clock buffers in it)
     - 263 to 334 ps
     - 36.3 ps
   * - C2a
     - BUFx12, default, x4 to x12
     - ``-tree_buf BUFx4``, no dummy loads
     - 5.36 mW
     - 274 to 363 ps
     - not measured
   * - C2b
     - BUFx12, BUFx4, x4 to x8
     - ``-tree_buf BUFx4``, no dummy loads
     - 5.23 mW
     - 293 to 353 ps
     - not measured
   * - C2c
     - BUFx4, BUFx4, x4 to x8
     - clusters of 30 in 60 um
     - 3.29 mW
     - 302 to 387 ps
     - 96.7 ps
   * - C2d
     - BUFx4, BUFx4, x4 to x8
     - default clusters
     - 3.63 mW
     - 294 to 387 ps
     - 44.9 ps
   * - C2e
     - BUFx6f, BUFx6f, x4 to x12
     - default clusters
     - 4.24 mW
     - 247 to 335 ps
     - 35.4 ps
   * - C2f (chosen)
     - BUFx6f, BUFx4, x4 to x8
     - default clusters
     - 4.19 mW
     - 264 to 336 ps
     - 35.4 ps
   * - C2g
     - BUFx6f, BUFx6f, x4 to x8
     - default clusters
     - 4.14 mW
     - 250 to 332 ps
     - 35.4 ps

Larger clusters (C2c) and BUFx4 roots (C2d) cost less, but the worst slew rose to 45 ps and more on pins that a gated group's root drives directly, and release 1.1 shows about 18 ps more at sign-off than this estimate. C2f keeps release 1.1's estimated worst slew and its arrival range, at two thirds of its clock power, and became the flow's setting (``cts_root_buffer``, ``cts_leaf_buffer``, ``-dont_use_dummy_load``). C2g differs from it by less than the estimate's accuracy.

Hold repair with delay cells
----------------------------

On the C2e tree, ``repair_timing -hold`` with 10 ps of margin on placement parasitics (release 1.1's stripe scan order) found 1,556 endpoints and inserted 1,979 BUFx2 (RVT). With the kit's RVT delay cells freed from the platform's dont-use pattern it inserted 1,539 HB4xp67 for the same endpoints. The flow now frees them for hold repair alone.

Downsizing
----------

``repair_timing -recover_power 100 -setup_margin 10`` on the repaired clock tree stage of the same placement resized 2,417 cells, for 0.1% of area and 0.05 mW of estimated combinational power. Setup TNS went from -168 ps to -8,606 ps, because the worst path was still negative and the pass let other paths fall to it. Downsizing was not taken into the flow.
