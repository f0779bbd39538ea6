Mariner-TRR release 1.0
=======================

Release 1.0 is the block of sign-off run F3, built by ``make signoff`` from a clean clone with the RTL frozen at commit 61fe126 and the outline of 163.1 x 116.5 um. It is the hand-off to chip integration that the integration notes describe.

Hand-off set
------------

The GDS, netlist and parasitics are not kept in the repository. They are named here by their SHA-256, as ``make checksums`` prints them for ``build/flow/views/`` of the release build. The abstract, the timing views, the constraints and the scan chain description are also committed in ``views/``, where the sign-off's ``rebuilt`` check holds them equal to the built ones. The GDS is written without time stamps and the parasitics without the writer's date, so that a rebuild of the same layout gives the same checksums (run F4).

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - File
     - Content
     - SHA-256
   * - ``mariner_trr.gds``
     - layout (SRAMs as black boxes)
     - ``6dc7dfa715e2ae025c699588f7fb8236dcb5093b9761ed18d34025b8f7ea95a9``
   * - ``mariner_trr.lef``
     - abstract
     - ``1cc9d75b1697334a2d007f991b0f51737f3cf7f3c2d5f667b08382efc4ce0af3``
   * - ``mariner_trr.scan``
     - scan chain description
     - ``b7158089c2ff205b8d7284f677a64a77829883604ec4a3f67216e253d73604d3``
   * - ``mariner_trr.spef``
     - extracted parasitics
     - ``f4596b167749885a607ac3daa4559250d18682cb635055f0858d961449f328bb``
   * - ``mariner_trr.v``
     - netlist without fill and taps
     - ``9e88085d44d6a9abced2dc71adcde2683f151dfc4a439551aa4edded795211ac``
   * - ``mariner_trr_func.sdc``
     - constraints, func
     - ``2474780128d409a942637f2820909867d084c59a79bf0bcb13263a08e53d32e8``
   * - ``mariner_trr_func_fast.lib``
     - timing, func, FF
     - ``3c87dbe5547973bd1e9209b7ce603adf5fa46ee715743380504109fab2e73255``
   * - ``mariner_trr_func_slow.lib``
     - timing, func, SS
     - ``358ba87eba8815d97547bae3b44cde8f08075bfa3d12f5732df928843cef5ea9``
   * - ``mariner_trr_shift.sdc``
     - constraints, shift
     - ``934a8f7a9e93509360d910f406170ea76208a9612ccfaeb4fe8019d622f8a6d7``
   * - ``mariner_trr_shift_fast.lib``
     - timing, shift, FF
     - ``92a3e5825c4ee7b2013ed19ed3b4158f1e1f18905afcfe13a77244e3429fa9d3``
   * - ``mariner_trr_shift_slow.lib``
     - timing, shift, SS
     - ``f659ab88646b16119175cf081f50bb07f90252b49b35ec0a54c50355b60f9b9a``

Rebuilding the release
----------------------

``make signoff`` in a clean clone of the release commit rebuilds every stage and runs the sign-off and the project's own checks. ``make checksums`` then prints the checksums above.

Run F4 did this for release 1.0 (commit 51ed9f6) with ``SIGNOFF_FLAGS=--release``, in 125 minutes. It ended SIGNOFF PASS as a release, with every fault caught and every main figure equal to F3's, and its eleven hand-off files have the checksums listed above.

Open at release
---------------

- Setup slack at SS is +6.2 ps, and every timing figure rests on the SRAMs' typical-only views, so it is an estimate. The block's hold margin at FF is +7.4 ps in both modes, against the 5 ps that the specification states.
- Top-level wires over the block on M6 and M7, which the process monitor in the keep-out needs, are not in the block's parasitics. The integration notes ask the top to keep them few and to time them flat.
- DRC ran on 41 of the die's 204 windows (the sign-off command's sample), LVS traces the metal to the cells' pins without device extraction (the kit has no LVS deck), and the kit has no antenna rules.
- The three SRAM masters have no layout in the kit and are black boxes in the GDS.
