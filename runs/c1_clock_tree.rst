C1: clock tree on the P8 placement
==================================

``make cts`` built one tree from ``clk`` on the P8 placement, with the clock wires estimated on M5, BUFx4 to BUFx12 LVT buffers and the SRAM clock pins hung on the register tree through one BUFx12 per macro. The SDC was then read again, so the port budgets count from the tree's mean arrival, and setup (SS) and hold (FF) were repaired.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS at SS, ``func``
     - -65.0 ps
     - -6.9 ps (TNS -76 ps)
   * - Hold WNS at FF, ``func``
     - -66.8 ps
     - -3.6 ps (TNS -29 ps)
   * - Hold WNS at FF, ``shift``
     -
     - -5.6 ps
   * - Cells
     - 50,915
     - 55,772 (752 clock buffers, 3,220 hold buffers)
   * - Utilization
     - 49.8%
     - 53.8%

The clock latency runs from 127 ps at the earliest flops to 340 ps at the line buffers' read clocks::

    127.00         network latency u_traj_buffer.broadcast_along[2]_reg/CLK
            339.80 network latency u_line_buffer.g_buffer[2].u_sram.u_macro/rclk

The remaining setup misses are the lanes' product and partial-sum stages, as at placement. The hold misses are the reference input's port registers, which the repair stops on (RSZ-0064) because they are clocked about 40 ps after the mean arrival that the port budgets count from, and the scan input of a lane flop. The ECO stage adds buffers at such endpoints. Utilization is now 53.8% before routing, so the outline has little room left for the growth that routing repair brings (DR-08).

Scan enable: ``func.sdc`` holds ``scan_en`` at 0, and repair never buffers a net under case analysis, so on a first try the enable drove every SE pin directly with 34 ns of slew. The stage now lifts the case analysis for design and hold repair and sets it back for setup repair. The electrical report after the tree was not quoted here. The placement stage still leaves the enable unbuffered, which does not change its setup figures.

All figures use estimated parasitics and the SRAMs' typical-only views, so they are estimates.
