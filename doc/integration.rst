Mariner-TRR integration notes
=============================

These notes are for the top level that places eight instances of ``mariner_trr``, one for each sensor output tap. Ports, handshakes and reset behaviour are in the interface note. The floorplan, pins and clocking are in the specification (sections Floorplan, Pins, Power grid, and Clocking and scan).

Hand-off views
--------------

``make views`` builds every view from the finished database into ``build/flow/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Layout
     - ``mariner_trr.gds``
     - ``flow/gds.py`` (KLayout), from the final DEF with the kit's cell layouts and layer map. The three SRAM masters have no layout in the kit and stay black boxes.
   * - Abstract
     - ``mariner_trr.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in ``flow/views.tcl``
   * - Timing, SS (0.63 V, 100 C) and FF
     - ``mariner_trr_slow.lib``, ``mariner_trr_fast.lib``
     - ``write_timing_model`` in ``flow/views.tcl``, one session a corner, with the extracted parasitics
   * - Netlist
     - ``mariner_trr.v``
     - the final netlist without fill and taps
   * - Parasitics
     - ``mariner_trr.spef``
     - OpenROAD's extraction with the platform's rules
   * - Constraints
     - ``func.sdc``, ``shift.sdc``
     - copies of ``constraints/``
   * - Scan chains
     - ``mariner_trr.scan``
     - written by ``flow/scan.tcl`` when the chains are stitched

The abstract, the two timing views and the scan chain description are also committed in ``views/``. The full sign-off run compares them with the ones it has just built (the ``rebuilt`` check), so the committed copies are those of run F2.

Timing views
~~~~~~~~~~~~

Each timing view is written in a session that loads one corner alone. With both corners loaded, the fast view would take the slow clock-to-output and hide hold misses at the top level. The constraints used for the views are ``func.sdc`` without ``set_driving_cell``, since the model writer would otherwise add the driving cell's delay to every arc. The three SRAM masters have a typical view only, which the constraints derate by twice the cell derate; every arc through a macro is therefore an estimate.

The port budgets of ``func.sdc`` are measured from the mean clock arrival at the port registers (``at_mean_arrival``, from the sign-off tool's SDC procedures, which the file sources). A top level that reads ``func.sdc`` needs the same procedure, or the latency figure of run F2 (241 ps at SS) in its place.

Scan chain description
~~~~~~~~~~~~~~~~~~~~~~

One block per chain: the line ``chain N LENGTH POLARITY``, then the scan flops from ``scan_in[N]`` to ``scan_out[N]``, one instance name a line. Each SDFH stage drives the next through its inverted output, so ``POLARITY`` says whether the value shifted in at ``scan_in[N]`` comes out true or inverted at ``scan_out[N]``. Shift runs at 100 MHz with ``scan_en`` high, in the mode ``shift``; ``make scan-sim`` shifts a pattern through every chain of the final netlist and compares what comes out with this description.

Physical
--------

* Outline, keep-out and pins as in the specification, section Floorplan. The die is 163.1 x 116.5 um, fixed at RTL freeze. The keep-out for the process monitor is 20 x 20 um at 40% of the width and 55% of the height. The block puts no cell and no M1 to M5 shape in it, and may cross it on M6 and M7.
* Signals route on M1 to M7. The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's grid, at a 21.6 um pitch. The top's grid joins them on M9.
* Signal pins are on M4 (west and east edges) and M5 (north and south edges).
