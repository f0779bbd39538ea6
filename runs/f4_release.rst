F4: release run of 1.0 from a clean clone
=========================================

F4 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of the release commit (51ed9f6) with an empty ``build/``, one make command from synthesis to the sign-off. The clone sat beside the project's working tree, so the ``lock`` check had the specification's limits to compare. With ``--release`` the sign-off plants every fault, the five slow ones included, and compares the main figures with ``runs/signoff.csv`` of run F3 instead of writing it.

Every stage's figures matched F3's (placement, clock tree, routing, in which the router's marker counts were the same pass for pass, and the ECO, which again added eight hold buffers). The run took 125 minutes and ended SIGNOFF PASS as a release::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  slack        36 of 36 items passed, 134 s
    PASS  drc          3 of 3 items passed, 628 s
    PASS  rtl          7 of 7 items passed, 906 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 312 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mariner_trr: 31 passed; not applicable: frozen, antenna, levels

Every fault was caught, the five slow ones too (the four-state run on two patched RTL copies, the scan shift on swapped scan inputs and on a wrong polarity, the floorplan check on a wire over the keep-out). ``record`` found all 16 main figures within its tolerance of F3's. They are in fact equal: setup +6.235 ps, hold +7.364 ps, 7,241.0 um2 of cells, 217,094 um of wire and 39.098 mW. Every own check passed, as in F3.

The hand-off set of F4 has the same SHA-256 as F3's in every one of its eleven files (``make checksums``), the GDS, the netlist and the parasitics included, so the release notes' checksums name the layout that a clean rebuild of the release commit gives.

.. list-table::
   :header-rows: 1

   * - Figure
     - F3 (sign-off)
     - F4 (release run)
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS (release), 31 checks
   * - ``lock``
     - nothing to compare (clone outside the tree)
     - passes
   * - faults
     - 5 of 5
     - 10 of 10
   * - ``record``
     - written
     - 16 of 16 within tolerance (all equal)
   * - setup at SS / hold at FF
     - +6.2 / +7.4 ps
     - +6.2 / +7.4 ps
   * - checksums of the hand-off set
     - listed in the release notes
     - equal in all eleven files
   * - time
     - stages rebuilt in steps
     - 125 minutes, one command

Not judged, as in F3: antenna (no kit rules), the cross-level check (no hardened macro), ``frozen`` (no ECO configuration), DRC beyond the command's 41 of 204 windows, and LVS with device extraction.
