Mariner-TRR integration notes
=============================

Mariner-TRR (``mariner_trr``) is a flat ASAP7 block of 163.1 x 116.5 um on one clock, ``clk`` (888 ps in mode ``func``, 10 ns in mode ``shift``). The chip carries eight instances, one for each sensor output tap, and each instance has its own ports, including clock, reset and scan. Ports, handshakes and the behaviour at the pins are given in the Mariner-TRR interface note, and the floorplan and clocking in the Mariner-TRR specification. These notes give what the top level needs to place, connect, power and time the instances.

Every figure below names the run that gave it. Figures that rest on the SRAMs' typical-only timing views or on their stated powers are estimates, and they are marked so.

Hand-off files
--------------

``make views`` writes every file into ``build/flow/views/`` from the finished build. The checksums are those of the release build (run F3, release 1.0), as ``make checksums`` prints them. Coordinates in these notes and in the files are in the block's own frame, with the origin at the lower-left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Content
     - File
     - SHA-256
   * - Layout
     - ``mariner_trr.gds``
     - ``6dc7dfa715e2ae025c699588f7fb8236dcb5093b9761ed18d34025b8f7ea95a9``
   * - Abstract
     - ``mariner_trr.lef``
     - ``1cc9d75b1697334a2d007f991b0f51737f3cf7f3c2d5f667b08382efc4ce0af3``
   * - Timing, mode ``func``, SS (0.63 V, 100 C)
     - ``mariner_trr_func_slow.lib``
     - ``358ba87eba8815d97547bae3b44cde8f08075bfa3d12f5732df928843cef5ea9``
   * - Timing, mode ``func``, FF
     - ``mariner_trr_func_fast.lib``
     - ``3c87dbe5547973bd1e9209b7ce603adf5fa46ee715743380504109fab2e73255``
   * - Timing, mode ``shift``, SS (0.63 V, 100 C)
     - ``mariner_trr_shift_slow.lib``
     - ``f659ab88646b16119175cf081f50bb07f90252b49b35ec0a54c50355b60f9b9a``
   * - Timing, mode ``shift``, FF
     - ``mariner_trr_shift_fast.lib``
     - ``92a3e5825c4ee7b2013ed19ed3b4158f1e1f18905afcfe13a77244e3429fa9d3``
   * - Netlist, without fill and tap cells
     - ``mariner_trr.v``
     - ``9e88085d44d6a9abced2dc71adcde2683f151dfc4a439551aa4edded795211ac``
   * - Extracted parasitics
     - ``mariner_trr.spef``
     - ``f4596b167749885a607ac3daa4559250d18682cb635055f0858d961449f328bb``
   * - Constraints, mode ``func``
     - ``mariner_trr_func.sdc``
     - ``2474780128d409a942637f2820909867d084c59a79bf0bcb13263a08e53d32e8``
   * - Constraints, mode ``shift``
     - ``mariner_trr_shift.sdc``
     - ``934a8f7a9e93509360d910f406170ea76208a9612ccfaeb4fe8019d622f8a6d7``
   * - Scan chain description
     - ``mariner_trr.scan``
     - ``b7158089c2ff205b8d7284f677a64a77829883604ec4a3f67216e253d73604d3``

- The kit has no layout for the three SRAM masters (``fakeram_256x64``, ``fakeregfile_64x64``, ``fakeregfile_128x64``), which stay black boxes in the GDS.
- Each timing view is written in a session that loads its corner alone, because with both corners loaded the fast view took the slow clock-to-output. Every arc through an SRAM rests on its typical-only view and is an estimate.
- Each SDC stands alone and sources no other file. It is the block's own constraints for its mode, with the port budgets counted from the mean clock arrival at the port registers (see Clock).

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and south edges, 0.144 um apart within each group. Positions are pin centres along the edge.

.. list-table:: Signal pins of run F3 (``views/mariner_trr.lef``)
   :header-rows: 1
   :widths: 10 8 8 44 30

   * - Edge
     - Layer
     - Pins
     - Ports
     - Position (um)
   * - West
     - M4
     - 36
     - ``s_ref_tdata[31:0]``, ``s_ref_tvalid``, ``s_ref_tlast``, ``s_ref_tuser``, ``s_ref_tready``
     - y 55.74 to 60.78
   * - East
     - M4
     - 36
     - ``m_ref_tdata[31:0]``, ``m_ref_tvalid``, ``m_ref_tlast``, ``m_ref_tuser``, ``m_ref_tready``
     - y 55.74 to 60.78
   * - North
     - M5
     - 66
     - ``traj_data[63:0]``, ``traj_valid``, ``traj_ready``
     - x 98.08 to 107.44
   * - South
     - M5
     - 8
     - ``scan_in[7:0]``
     - x 67.69 to 68.70
   * - South
     - M5
     - 8
     - ``scan_out[7:0]``
     - x 68.84 to 69.85
   * - South
     - M5
     - 3
     - ``rst_n``, ``clk``, ``scan_en``
     - x 79.55, 81.55 and 83.55 (79.548, 81.564 and 83.532 from release 1.3)

Every signal port has a buffer of its own next to its pin. The constraints assume that a ``BUFx4_ASAP7_75t_R`` drives every input and that every port carries 4 fF.

Supply
------

The supply pins are the M9 straps of the block's grid, all running north to south from y 2.151 to 114.219 um.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - Left edges (um)
     - Width
   * - ``VSS``
     - M9
     - 8
     - x 4.36 + 21.6 k, k = 0 to 7
     - 1.6 um
   * - ``VDD``
     - M9
     - 8
     - x 6.76 + 21.6 k, k = 0 to 7
     - 1.6 um

Below them the grid has an M8 mesh at the same 21.6 um pitch, M7 straps at 10.8 um, M6 and M5 straps at 5.4 um and the M1 and M2 rails. The macros join it from their M4 pins through M5.

The straps stop 2.15 um short of the north and south edges. The abstract shows M9 as the straps alone, so top-level M9 straps laid at the same x positions run in over that margin and join the pins. The abstract obstructs M8 over the whole outline.

Keep-out and the process monitor
--------------------------------

The keep-out for the chip's process monitor covers x 55.24 to 75.24 um and y 54.075 to 74.075 um of the block. The block puts no cell and no M1 to M5 shape in it, power included. Its own signals and supply straps cross over it on M6 to M9. We counted them with ``make keepout-tracks`` on run F3's routed database.

.. list-table:: Crossings of the keep-out, run F3
   :header-rows: 1

   * - Layer
     - Signal nets
     - Signal wire in the box
     - ``VDD`` / ``VSS`` straps
     - Tracks
     - Free
     - Partly used
     - Fully used
   * - M1 to M5
     - 0 shapes
     -
     -
     -
     -
     -
     -
   * - M6 (horizontal)
     - 4
     - 60.8 um
     - 4 / 4
     - 313
     - 260
     - 3
     - 50
   * - M7 (vertical)
     - 15
     - 256.0 um
     - 2 / 2
     - 313
     - 258
     - 3
     - 52
   * - M8 (horizontal)
     - 0
     - 0
     - 1 / 1
     - 250
     - 208
     - 0
     - 42
   * - M9 (vertical)
     - 0
     - 0
     - 1 / 1
     - 250
     - 208
     - 0
     - 42

A track is taken wherever a wire, via or strap on its layer, widened by the layer's minimum spacing and half its minimum wire width, covers it. A track counts as free only if nothing takes it anywhere over the box, and a track taken over part of the box counts as partly used. In run F3, two of the four M6 nets are nets of the block's clock tree. The M9 straps over the box are supply pins (``VSS`` from x 69.16 and ``VDD`` from x 71.56).

The abstract leaves the keep-out open on the placement and implant layers, on M1 to M5 and on V1 to V4, so the monitor can be placed there and wired on those layers inside the box. Around the box the block's M1 to M5 are obstructed, so the monitor's nets and supply leave the box upwards. On M6 and M7 the abstract shows the block's own wires and straps instead of one obstruction, and over the box 260 of the 313 M6 tracks and 258 of the 313 M7 tracks are free (run F3). The top can therefore:

- take each monitor net up through V5 onto a free M6 track inside the box and route it out over the block on free M6 or M7 tracks to the block's edge or to M8 and above outside the outline,
- bring the monitor's supply down the same way from the top's grid, through free M7 and M6 tracks over the box. The block's M6 straps over the box (4 ``VDD`` and 4 ``VSS`` in run F3) are obstructions in the abstract, not pins, so the top cannot tap them.

Top-level wires over the block on M6 and M7 couple to the block's wires, which the block's parasitics do not include. They should stay on tracks that are free over their whole length, be few (the monitor's nets), and be added to a flat timing run of the top. The block's clock nets cross the box on M6 (two of the four M6 nets in run F3).

Clock
-----

``clk`` enters at x 81.55 um on the south edge (81.564 um from release 1.3) and drives one tree, on which the SRAM clock pins hang with the flops. The block's own constraints count the port budgets from the mean clock arrival at its registers. The hand-off SDC files carry the same budgets as plain numbers against the edge of ``clk`` at the block's pin: each input budget is later and each output budget earlier by the mean arrival, 240.9 ps at SS for ``-max`` and 140.3 ps at FF for ``-min`` (run F3). For example, ``traj_data`` has an input delay of 690.9 ps (``-max``) and 140.3 ps (``-min``). These files therefore time setup at SS and hold at FF only. A neighbour's register clocked at the block's mean arrival sees exactly the budgets of the interface note.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Mean clock arrival at the port registers, after the ``clk`` pin
     - 241 ps at SS, 177 ps at TT, 140 ps at FF
     - F3
   * - Clock skew
     - 55.1 ps
     - F3
   * - Skew at the port registers (limit 44.4 ps)
     - 32.4 ps at SS
     - F3
   * - Clock pin slew (limit 60 ps)
     - 54.3 ps at TT
     - F3

Hold margin for flat timing
---------------------------

When the top times the eight instances flat, from the netlist and the SPEF, the top's clock paths and derates apply to the block's paths too and can take hold slack away. The block is therefore signed off with at least 5 ps of hold slack at FF in both modes (Mariner-TRR specification, section Hold margin). Run F3 has +7.4 ps at FF in both ``func`` and ``shift``, on line buffer 5's ``wdata_in[8]``, whose hold requirement rests on the SRAM's typical-only view (an estimate). Paths from the input ports have at least +8.2 ps at FF in ``func`` (the flow's timing of the F3 database, read as the sign-off reads it).

Reset and the start of a swath
------------------------------

``rst_n`` is synchronous and active low, and the clock must run while it is low. Each instance can be reset alone. From the edge after ``rst_n`` is sampled low until the reset has reached every control register, ``s_ref_tready``, ``traj_ready`` and ``m_ref_tvalid`` are low, and any transfer that completes in that time is dropped. A neighbour may keep its valid high through that time. What the renderer and the trajectory source must send once the readies return is the contract in the Mariner-TRR specification (section Reset of the block), and the behaviour at the ports is given in the Mariner-TRR interface note (section Reset at the ports).

Scan
----

The block has eight mux-D chains from ``scan_in[i]`` to ``scan_out[i]``, 5,117 scan flops in all. Each SDFH stage shifts through its inverted output, so the polarity of a chain depends on its length and is recorded for every chain. ``mariner_trr.scan`` gives, for each chain, the line ``chain N LENGTH POLARITY`` and then its flops from ``scan_in[N]`` to ``scan_out[N]``, one instance name a line.

.. list-table:: Chains of run F3
   :header-rows: 1

   * - Chains
     - Length
     - Polarity at ``scan_out``
   * - 0 to 4
     - 640
     - true
   * - 5 to 7
     - 639
     - inverted

In mode ``shift`` the clock runs at 10 ns with the same uncertainties as in ``func``, and every input and output port has a budget of 3 ns each way. ``scan_en`` is timed there as data under the same budget. Its paths to the scan flops and to the clock gates' test enable are checked for shift and for the capture cycle between shifts. In mode ``func``, ``scan_en`` is held at 0.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power on the workload run, ``func`` at TT
     - 39.1 mW, of which the SRAMs 21.6 mW (estimate)
     - F3
   * - Static IR drop, ``VDD``
     - 1.57% (11.0 mV), limit 2.5% (estimate)
     - F3
   * - Static IR drop, ``VSS``
     - 1.10% (7.7 mV), limit 2.5% (estimate)
     - F3

The SRAM figures rest on the stated powers (2.5 mW for each two-port macro, 3 mW for the 256x64) and the kit's Liberty, not on a model of the macros. The activity comes from a run without cell delays, which leaves glitch power out. The IR drop is computed with ideal supplies on the 16 M9 pin shapes. The top's own drop to those pins adds to it, so the two levels must share the drop limit.

Release 1.1
-----------

Release 1.1 adds the read-only register LINE_COUNT at address 0x05 (Mariner-TRR interface note, and the specification's Configuration registers). It was made as an ECO on release 1.0's finished database, so the block keeps its outline, ports, pin shapes and pin order, and every cell of release 1.0 keeps its place and master (the sign-off's ``frozen`` check of run F5). The ECO added 178 cells and rerouted the nets around them. For the top level, these things change:

- The hand-off files. The set is the same eleven files, built by ``make eco-views`` into ``build/eco/flow/views/``, and the abstract, timing views, constraints and scan chain description are committed in ``views/1.1/`` beside those of release 1.0. The release notes list their SHA-256.
- The scan chains. 24 flops joined them, three in each chain, so the chains are 643 and 642 flops long and every chain changed its polarity. The chain description of release 1.1 must be used with its netlist.
- The clock arrival at the registers. The new flops hang on a clock leaf of their own, fed from the net above the leaf next to them, which moves the arrival at the existing registers under that net by a few picoseconds. The hand-off constraints of release 1.1 count the port budgets from the new mean arrival.
- Timing. The timing views of release 1.1 replace those of release 1.0. Setup at SS and hold at FF keep the margins of release 1.0.

.. list-table:: Scan chains of release 1.1 (run F5)
   :header-rows: 1

   * - Chains
     - Length
     - Polarity at ``scan_out``
   * - 0 to 4
     - 643
     - inverted
   * - 5 to 7
     - 642
     - true

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0 (F3)
     - Release 1.1 (F5)
   * - Setup at SS, ``func``
     - +6.2 ps
     - +6.2 ps
   * - Hold at FF, ``func`` and ``shift``
     - +7.4 ps
     - +7.4 ps
   * - Mean clock arrival at the port registers
     - 240.9 ps at SS, 140.3 ps at FF
     - 241.4 ps at SS, 140.6 ps at FF
   * - Clock arrival at the new flops
     - none
     - 282.2 to 286.1 ps at SS (late), 144.0 to 147.3 ps at FF (early)
   * - Largest change of the arrival at an existing register
     - none
     - +5.45 ps at SS, +3.64 ps at FF (``u_config.cfg_along_clamp[6]_reg``)
   * - Cells, utilization
     - 56,013, 53.31%
     - 56,191, 53.48%
   * - Power on the workload run, at TT (estimate)
     - 39.1 mW
     - 39.2 mW
   * - Static IR drop, VDD (estimate)
     - 1.57%
     - 1.57%

The arrival figures come from ``make eco-latency`` of release 1.1's commit, which writes the clock arrival at every register of both releases on their own parasitics and compares them. The largest changes are at registers of the configuration unit on the same clock net as the new leaf. Timing, power and IR rest on the SRAMs' typical-only views and stated powers and are estimates.

Release 1.2
-----------

Release 1.2 is a new implementation of release 1.1 from synthesis that spends less power and area (Mariner-TRR specification, section Release 1.2). Its function and register map are release 1.1's, and so are its outline, ports, pin shapes, pin order, supply pins, macro places, clock, modes and port budgets, which the sign-off's ``frozen`` check holds against release 1.1's final database (run G1). The top level takes it in place of release 1.1 with these new views and figures:

- The hand-off files. The set is the same eleven files, built by ``make views`` into ``build/flow/views/``, and the abstract, timing views, constraints and scan chain description are committed in ``views/1.2/``. The release notes list their SHA-256.
- The abstract. The block's wires are routed anew, and release 1.2 routes no signal on M6 or M7 over the keep-out, where release 1.1 had 4 nets on M6 and 15 on M7. Every track that release 1.1 leaves free over the box is still free (``make check-keepout-tracks``), and more are free now (table below). The top must check its own wires over the block against the abstract of release 1.2, not against release 1.1's, because the block's M6 and M7 wires elsewhere over the block have moved.
- The timing views and hand-off constraints. The clock tree is new, with smaller buffers and more levels, so the clock arrival at the registers is later than in release 1.1 and the port budgets count from the new mean arrival.
- The scan chains. The chains are stitched from the clock-gate groups, so the order of the flops in every chain is new. Synthesis no longer duplicates two flops of the configuration unit's readback, so there are 5,139 scan flops in chains of 643 and 642, with the polarities below. The chain description of release 1.2 must be used with its netlist.
- Power. The block's own power on the workload run falls from 17.53 to 14.96 mW at TT (an estimate, as all power figures are).

.. list-table:: Scan chains of release 1.2 (run G1)
   :header-rows: 1

   * - Chains
     - Length
     - Polarity at ``scan_out``
   * - 0 to 2
     - 643
     - inverted
   * - 3 to 7
     - 642
     - true

.. list-table:: Keep-out crossings, release 1.1 (run F7) and release 1.2 (run G1)
   :header-rows: 1

   * - Layer
     - Signal nets, 1.1
     - Free tracks, 1.1
     - Signal nets, 1.2
     - Free tracks, 1.2
   * - M6
     - 4
     - 260 of 313
     - 0
     - 265 of 313
   * - M7
     - 15
     - 258 of 313
     - 0
     - 273 of 313

In release 1.2 only the supply straps cross the box on M6 and M7 (4 ``VDD`` and 4 ``VSS`` on M6, 2 and 2 on M7), as in release 1.1. The flow holds M6 and M7 over the box with obstructions while it routes and removes them afterwards, so the abstract shows the box open on those layers too.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (F7)
     - Release 1.2 (G1)
   * - Setup at SS, ``func``
     - +6.2 ps
     - +17.8 ps
   * - Hold at FF, ``func`` and ``shift``
     - +7.4 ps
     - +7.0 ps
   * - Mean clock arrival at the registers
     - 241.4 ps at SS, 140.6 ps at FF
     - 284.2 ps at SS, 156.9 ps at FF
   * - Port-register skew, clock-pin slew at TT
     - 32.0 ps, 54.3 ps
     - 37.1 ps, 38.6 ps
   * - Cells, cell area, utilization
     - 56,191, 7,264.6 um2, 53.48%
     - 53,474, 7,026.7 um2, 51.73%
   * - Power on the workload run at TT, of which the SRAM figure (estimate)
     - 39.15 mW, 21.63 mW
     - 36.58 mW, 21.63 mW
   * - Static IR drop, VDD and VSS (estimate)
     - 1.57%, 1.10%
     - 1.55%, 2.31%

The block's own VSS drop in release 1.2 is 2.31%, at the tree's root buffer just below the keep-out's south-east corner, against 1.10% in release 1.1, so less of the drop limit is left for the top to share there. Timing, power and IR rest on the SRAMs' typical-only views and stated powers and are estimates.

Release 1.3
-----------

Release 1.3 is release 1.2 laid out again so that the layout keeps rules of the kit that the sign-off's sampled deck does not show (Mariner-TRR specification, section Release 1.3). Its function, register map, outline, ports, pin order, supply pins, macro places, clock, modes and port budgets are release 1.2's. For the top level, these things change:

- The south pins ``clk``, ``rst_n`` and ``scan_en`` are 24 nm wide on M5, one track, where they were 48 nm wide, and 0.4 um long. Their centres move to the nearest M5 track, by at most 18 nm: ``rst_n`` at x 79.548 um, ``clk`` at 81.564 um and ``scan_en`` at 83.532 um. The top must route to the new shapes in the abstract.
- The block is routed anew, so its wires on M6 and M7 over the block are in new places. The top must check its own wires against the abstract of release 1.3.
- The timing views, constraints and parasitics are new. The clock tree is release 1.2's design, with leaf buffers added in front of 66 early port registers and beside one flop in the ECO stage, so the port-register skew is smaller.
- The scan chains are stitched anew at placement, so the order of the flops in each chain is new. Their lengths and polarities are release 1.2's (chains 0 to 2 of 643, inverted, chains 3 to 7 of 642, true). The chain description of release 1.3 must be used with its netlist.

The hand-off set is the same eleven files, and the abstract, timing views, constraints and scan chain description are committed in ``views/1.3/``. The release notes list their SHA-256.
