P2 to P5: lane products, synthesis script and operand registers
===============================================================

After P1 we tried the two synthesis changes that the product paths called for, on the same RTL, and then moved the operand selection out of the product stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
   * - P1
     - none
     - 51,576
     - 49.9%
     - -112.4
     - -14,199
   * - P2
     - Booth, ABC area script (maps with a delay target)
     - 67,672
     - 60.6%
     - -57.9
     - -11,683
   * - P3
     - Booth, ABC speed script
     - 55,126
     - 52.2%
     - -140.8
     - -21,829
   * - P4
     - operand registers, Booth, area script
     - 62,565
     - 59.4%
     - -41.8
     - -3,205
   * - P5
     - operand registers, Booth, speed script
     - 53,951
     - 52.9%
     - -39.1
     - -3,175

P2 and P3 showed that Booth recoding alone does not close the stage. In P3 the worst path started at the line buffer's half-select register and fanned out to every multiplier of a lane before the multiply::

    Startpoint: u_line_buffer.odd_later_reg
    u_vertical_even.g_tap[0].held[19]_reg/D (SDFHx1_ASAP7_75t_L)  824.88  965.66 -140.78 (VIOLATED)

In P2 the start was the kernel registers, with 230 ps of buffering for the broadcast of each weight bit to 28 multiplier inputs before the first gate of the multiply::

    Startpoint: u_kernel_regs.horizontal_weights[30]_reg
      place16496/Y (BUFx5_ASAP7_75t_L)  fanout 22  232.09
    u_horizontal_even.g_tap[3].held[21]_reg/D (SDFHx1_ASAP7_75t_L)  821.06  878.93  -57.86 (VIOLATED)

Fix in the RTL (commit 909a07d): every lane registers its pixel operands and its own copy of the weights beside its multipliers. The pixel path latency grows from 11 to 13 cycles, which still leaves the readback window of phases 2 to 5 free, and the bench passed unchanged. With the operand registers, both scripts miss by less than 42 ps (-41.8 and -39.1 ps), against 58 to 141 ps before. The speed script is smaller by 8,600 cells and faster by 3 ps, so the flow keeps it (commit b9ad72b).

What is left in P5 is the multiply itself (register to register, -39 ps) and the two partial-sum stages (-1 ps)::

    u_vertical_odd.g_tap[1].held[20]_reg/D (SDFHx1_ASAP7_75t_L)  838.06  877.15  -39.09 (VIOLATED)

Repair after placement used SLVT for 2% of the cells only, so swaps to SLVT, useful skew after the clock tree and a split of the product across two stages remain open for the next pass. Hold was not judged here, because clocks were ideal.
