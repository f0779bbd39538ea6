Mariner-TRR releases
====================

Release 1.3
-----------

Release 1.3 is release 1.2 laid out again so that the layout keeps rules of the kit that the sign-off's sampled deck does not show (specification, section Release 1.3). Its function, register map, outline, ports, pin order, macro places, clock, modes and port budgets are release 1.2's. It was built by run H2 from synthesis at commit ebad8cf. It is not signed off: the state of its sign-off and the items left open are in run H2's record and in ``signoff/pending``.

What changes for the top level:

- The south pins ``clk``, ``rst_n`` and ``scan_en`` are one M5 track (24 nm) wide and 0.4 um long, at x 81.564, 79.548 and 83.532 um.
- The abstract, timing views, constraints, parasitics and scan chain order are new (integration notes, section Release 1.3).

.. list-table:: Hand-off set of release 1.3 (run H2, ``make checksums``)
   :header-rows: 1
   :widths: 28 30 42

   * - File
     - Content
     - SHA-256
   * - ``mariner_trr.gds``
     - layout (SRAMs as black boxes)
     - ``e01e127ac832472b1a4773c02ffe822c587296a24e9f2d4e254e142cfb7c6977``
   * - ``mariner_trr.lef``
     - abstract
     - ``fdeaaf3036d249cdae9933aaaec719247e5768acfc77f3f170e5c3cfe33b0415``
   * - ``mariner_trr.scan``
     - scan chain description
     - ``ca073ee5bb0e04e21f89711bb072a36130203c922223c009c37c1f7a3effc855``
   * - ``mariner_trr.spef``
     - extracted parasitics
     - ``3b9fee7c1b1dc745a5407bf94b20136f9d12f02d2507aa88f267bce422b9d20c``
   * - ``mariner_trr.v``
     - netlist without fill and taps
     - ``27fbecbf1c880df466e120ad3127c455d6dfcf4e86b489171f003a87f5ae1b52``
   * - ``mariner_trr_func.sdc``
     - constraints, func
     - ``9136577ee44ee8a6adf4dc79e5b612eb859f17848ea8613667ee31dba367a0a1``
   * - ``mariner_trr_func_fast.lib``
     - timing, func, FF
     - ``567ff9816f1213f008e9b769c02884fb21e13035bfcf2eeaf9dc420df996ceaa``
   * - ``mariner_trr_func_slow.lib``
     - timing, func, SS
     - ``569225d928b83089a56f13774480b988339ab7d549e84422a3fd855dc70e30ee``
   * - ``mariner_trr_shift.sdc``
     - constraints, shift
     - ``d417494d1b10f2dfe84f91d7a6f5115b47007375cb56bd5b7a2210ee3d4fdd3f``
   * - ``mariner_trr_shift_fast.lib``
     - timing, shift, FF
     - ``28d1130784508670c4b00c63512249eddae216a638800e6e040f97e47141fcb6``
   * - ``mariner_trr_shift_slow.lib``
     - timing, shift, SS
     - ``ee123027c5ae5fec3afd5d5f6db5f5495e4a4b87606dbedc179eb0b1d2b61b07``

Release 1.2
-----------

Release 1.2 is a new implementation of release 1.1 from synthesis, which cuts the block's own power and area and halves its hold cells, with release 1.1's function, register map, ports, pin shapes, pin order, outline, macro places, clock, modes and port budgets. The top level takes it in place of release 1.1 with new views (integration notes, section Release 1.2). It was built by run G1 at commit 2729b9b and signed off at commit 53c6b37, which adds only the committed views (``make signoff SIGNOFF_FLAGS=--record``). The sign-off ended SIGNOFF PASS with 31 checks and all 15 own checks passing (run G1), and ``signoff run signoff/mariner_trr.toml --release`` on the same build at commit 2980bd3, which adds G1's recorded figures, ended SIGNOFF PASS as a release with 32 checks, 12 of 12 faults caught and 18 of 18 recorded figures equal (run G2). Release 1.2 is commit 2980bd3.

What changes for the top level:

- The abstract. No block signal crosses the keep-out on M6 or M7 any more, and every track that release 1.1 leaves free there is still free. The block's M6 and M7 wires elsewhere are routed anew, so the top must check its wires over the block against the new abstract.
- The timing views and hand-off constraints, with a new clock tree and a new mean clock arrival.
- The scan chains: a new order of the flops, 5,139 flops in chains of 643 (0 to 2, inverted) and 642 (3 to 7, true).
- Power: 14.96 mW of the block's own on the workload at TT, against 17.53 mW (estimate).

The hand-off set of release 1.2 is built by ``make views`` into ``build/flow/views/``. The abstract, timing views, constraints and scan chain description are also committed in ``views/1.2/``, where the sign-off's ``rebuilt`` check holds them equal to the built ones.

.. list-table:: Hand-off set of release 1.2 (run G1, ``make checksums``)
   :header-rows: 1
   :widths: 28 30 42

   * - File
     - Content
     - SHA-256
   * - ``mariner_trr.gds``
     - layout (SRAMs as black boxes)
     - ``50081b02bbe9538d7c35399903263fea8e057bbb84a5566ead7a118581daab65``
   * - ``mariner_trr.lef``
     - abstract
     - ``119bcc7f3dc87310e3d675d4d95753890d9449d7367e3e84a4d4cbff7da0cf97``
   * - ``mariner_trr.scan``
     - scan chain description
     - ``9f6b7448a03a2e0479a6b23cb6b9d7b942bedf46fed8be23dbfb10562cf0b47c``
   * - ``mariner_trr.spef``
     - extracted parasitics
     - ``afed34cc78f5a1d1856a4c11734bfb57a86f3f5208fa5d13c07ccacdb6e3d4ef``
   * - ``mariner_trr.v``
     - netlist without fill and taps
     - ``eb9147c8981873f83a8309e81729e604c9a1529e9c546ab686c7500a2065ba30``
   * - ``mariner_trr_func.sdc``
     - constraints, func
     - ``e4a784bc9581bdaa5793ece901240fb86a366cd4d195f938aa7169000f8773f9``
   * - ``mariner_trr_func_fast.lib``
     - timing, func, FF
     - ``f2e844a333822a7bd93063aa2c222441967e8aea181af70fe210d8d0b36d751f``
   * - ``mariner_trr_func_slow.lib``
     - timing, func, SS
     - ``586acdcb41416282ad03fc35ba67b12ff0d62fa63403e179ea283a9669cc1fff``
   * - ``mariner_trr_shift.sdc``
     - constraints, shift
     - ``c7a55ceb4c007c110f3665c00129ec9a66f8da66038845a5582ce13ed015f100``
   * - ``mariner_trr_shift_fast.lib``
     - timing, shift, FF
     - ``34098caa4ba7c74a67099fc7c7e374fecde43204f20fce28c892d879a3043679``
   * - ``mariner_trr_shift_slow.lib``
     - timing, shift, SS
     - ``27c5ad450d799412f9a8cee1097c463a365d5525743de3e0f7e1195d82980921``

Rebuilding release 1.2
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a clean clone rebuilds every stage from synthesis and runs the sign-off and the project's own checks, and ``make checksums`` prints the checksums above. G1 was built in two make commands in one clone (``make groute`` and ``make views``, with the clock tree and global route stages run again once the clock slew step was added). Run G3 then ran ``make signoff`` once in a clean clone of commit 2980bd3 beside the project's lock. It ended SIGNOFF PASS with 32 checks and all 15 own checks passing, ``record`` found all 18 recorded figures equal, and ``make checksums`` gave the eleven checksums above exactly.

Release 1.2's design and views are unchanged after it. Commit 09969b6 carries the improved bench: the four-state run reads every register back after power-up and after a reset in mid-line, the scan shift simulation unloads the configuration registers after a functional reset, and the sign-off configuration has one more release fault, the line count without reset. Run G4 ran the bench, the gate-level runs, coverage and mutants of that commit on G3's netlists, and all passed, and run G5 ran the release bars of that commit on G3's build, SIGNOFF PASS with 13 of 13 faults caught (verification notes, section Bench after release 1.2).

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

- Every timing, power and IR figure rests on the SRAMs' typical-only views and stated powers, so it is an estimate.
- The VSS drop is 2.31% against the 2.5% limit (release 1.1: 1.10%), at the tree's root buffer just below the keep-out's south-east corner, and the port-register skew is 37.1 ps against 44.4 ps (release 1.1: 32.0 ps). Both pass, with less room than before.
- Top-level wires over the block on M6 and M7 are outside the block's parasitics, and DRC, LVS and antenna are as far as the kit and the sign-off command reach, as at release 1.0.
- Control mutant 110, and in some runs of the command control mutant 109, survive. Both change no output, by reasoning and not by proof (verification notes). The reset of the configuration unit's active copies reaches no port and is held only by the scan unload after reset, from commit 09969b6 on.

Release 1.1
-----------

Release 1.1 is commit a4ca591. It adds the read-only register LINE_COUNT at address 0x05, which gives the index of the trajectory record that each line takes, so that system software can check that the trajectory source and the block are still paired. Release 1.0 does not have it. At its commit, its RTL, model, vectors and testbench are release 1.0's with the patches in ``eco/``, and its layout is release 1.0's finished database with a scripted ECO (``flow/line_count_eco.tcl``), signed off by ``signoff/mariner_trr_eco.toml`` (runs F5 and F6). The main line has carried those patches since release 1.2, and the ECO left it. Run F7 rebuilt release 1.1 from commit ac842db by one ``make signoff`` in a clean clone and gave the checksums below again.

What changes for the top level:

- Register 0x05 answers a readback with the line count, and a write to it sets no status bit (interface note).
- The scan chains are 643 flops long (chains 0 to 4, inverted at ``scan_out``) and 642 (chains 5 to 7, true), against 640 and 639 in release 1.0. Every chain changed its polarity.
- The timing views and the hand-off constraints are new. The port budgets count from a mean clock arrival of 241.4 ps at SS and 140.6 ps at FF (240.9 and 140.3 ps in release 1.0).
- Outline, ports, pin shapes and pin order, supply pins and the keep-out are those of release 1.0, held by the sign-off's ``frozen`` check.

The hand-off set of release 1.1 is built by ``make eco-views`` of its commit into ``build/eco/flow/views/``. The abstract, timing views, constraints and scan chain description are also committed in ``views/1.1/``.

.. list-table:: Hand-off set of release 1.1 (run F5, ``make eco-checksums``)
   :header-rows: 1
   :widths: 28 30 42

   * - File
     - Content
     - SHA-256
   * - ``mariner_trr.gds``
     - layout (SRAMs as black boxes)
     - ``b1a63131de47c62d776200ba8183096944235185a07381a1b8f4fe96ec6ae1a9``
   * - ``mariner_trr.lef``
     - abstract
     - ``0f521287637fe0241872ce4b7ee21f3b66658f16b9e09958729de7e2efe51577``
   * - ``mariner_trr.scan``
     - scan chain description
     - ``cb971f8159896d04c011834b14a20edd70757ec940267b6fbc7bade575daf3fa``
   * - ``mariner_trr.spef``
     - extracted parasitics
     - ``c82fccd6ab460fb2067b0f47545811de902d8f4b0ca524fd505ae16cf9b92e4b``
   * - ``mariner_trr.v``
     - netlist without fill and taps
     - ``d7f39c13bf2ce763ffaf7d4f98db294a6033df3c962b573448f64a61eed39c7b``
   * - ``mariner_trr_func.sdc``
     - constraints, func
     - ``f1a9261b6926a6db5a71d03a955537a05cd7cf3873a11ef930b7ce8bfbdd32c5``
   * - ``mariner_trr_func_fast.lib``
     - timing, func, FF
     - ``df74e58def1dc2760f9a287cab1b30afe72062c6cc48b66ba71441bbeeeea00f``
   * - ``mariner_trr_func_slow.lib``
     - timing, func, SS
     - ``e332080ca956977891c55b4bf96b3c7374ba736c86e2b1966bb2a706fa172131``
   * - ``mariner_trr_shift.sdc``
     - constraints, shift
     - ``d06fa29e047e950bb2dda68dce2874941a770982dd260ac6f04b5f2c560f93c4``
   * - ``mariner_trr_shift_fast.lib``
     - timing, shift, FF
     - ``14675d2331f10799832556cbc7f798e5e21458a29c417efd1f199b82b4738e6d``
   * - ``mariner_trr_shift_slow.lib``
     - timing, shift, SS
     - ``8bc3daf671dadb7d358475bd50bcc88667e771d1ddea204a7d1f5b2a9245f2e6``

Run F5 built this set in a clean clone, and ``make eco-checksums`` printed the checksums above. The release run of the ECO configuration (run F6) ended SIGNOFF PASS with every fault caught and every main figure equal to F5's.

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

- What stays open at release 1.0 (below) stays open: setup +6.2 ps at SS and hold +7.4 ps at FF rest on typical-only SRAM views, top-level wires over the keep-out are outside the block's parasitics, and DRC, LVS and antenna are as far as the kit and the sign-off command reach.
- The four-state run of release 1.1 reads no register back, so it does not see whether the line count is reset.

Release 1.0
-----------

Release 1.0 is the block of sign-off run F3, built by ``make signoff`` from a clean clone with the RTL frozen at commit 61fe126 and the outline of 163.1 x 116.5 um. It is the hand-off to chip integration that the integration notes describe.

Hand-off set of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a clean clone of the release commit rebuilds every stage and runs the sign-off and the project's own checks. ``make checksums`` then prints the checksums above.

Run F4 did this for release 1.0 (commit 51ed9f6) with ``SIGNOFF_FLAGS=--release``, in 125 minutes. It ended SIGNOFF PASS as a release, with every fault caught and every main figure equal to F3's, and its eleven hand-off files have the checksums listed above.

Open at release 1.0
~~~~~~~~~~~~~~~~~~~

- Setup slack at SS is +6.2 ps, and every timing figure rests on the SRAMs' typical-only views, so it is an estimate. The block's hold margin at FF is +7.4 ps in both modes, against the 5 ps that the specification states.
- Top-level wires over the block on M6 and M7, which the process monitor in the keep-out needs, are not in the block's parasitics. The integration notes ask the top to keep them few and to time them flat.
- DRC ran on 41 of the die's 204 windows (the sign-off command's sample), LVS traces the metal to the cells' pins without device extraction (the kit has no LVS deck), and the kit has no antenna rules.
- The three SRAM masters have no layout in the kit and are black boxes in the GDS.
