P1: first placement at full size
================================

The first run took the whole RTL at ZONES = 4 through synthesis, the floorplan and placement. Synthesis gave 45,268 cells (5,800 um2 of standard cells, 4,816 flops, 126 clock gates), and placement 51,576 cells at 49.9% of the free area. The floorplan check passed, global routing showed no overflow (13.6% of the tracks used), and timing missed by 112 ps.

The worst paths all ended at the product registers of the lanes::

    u_horizontal_even.g_tap[2].held[22]_reg/D (SDFHx1_ASAP7_75t_L)  832.78  945.18 -112.40 (VIOLATED)
    u_vertical_odd.g_tap[5].held[19]_reg/D (SDFHx1_ASAP7_75t_L)     830.14  940.64 -110.50 (VIOLATED)

Each such path ran about 28 cells deep. It started at the line buffer's half select (even or odd pixels of the captured word) or at the horizontal window's edge muxes, passed the weight broadcast to 14 multipliers, and ended in a 12 x 9 or 14 x 9 product mapped as a ripple array, because synthesis had no Booth recoding and ABC's speed script ignores the delay target.

Cause: the product stage held the operand selection, the broadcast and the multiply. Fix: see P2 to P5.
