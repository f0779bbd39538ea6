G3 to G5: release 1.2 rebuilt by one command, and the bench after it
=====================================================================

Release 1.2 was signed off in run G1 on a build made by more than one make command in its clone (RV-12). G3 is ``make signoff`` run once, in a clean clone of commit 2980bd3 with the project's lock beside it, ``build/`` a link to a cache folder and the flow at its pinned 7 threads. The lock now holds the specification's limits alone, so ``lock`` compared them::

    PASS  lock         2 of 2 items passed, 0 s

The command built release 1.2 from synthesis to the hand-off views, ran the sign-off command and ran the 15 own checks. It ended with exit status 0 after 3 h 45 min (13:40 to 17:25), against about 2.3 hours expected from G1's stages. Most of the difference is detailed routing, 123 minutes against about 65 in G1, while the simulations of the bench work, a CI run and run G4 ran beside it on the same machine. Every figure below is the same as G1's except one mutant verdict.

Result
------

::

    PASS  frozen       5 of 5 items passed, 201 s
    PASS  slack        36 of 36 items passed, 204 s
    PASS  clocks       10 of 10 items passed, 545 s
    PASS  power        3 of 3 items passed, 713 s
    PASS  ir           2 of 2 items passed, 936 s
    PASS  drc          3 of 3 items passed, 1007 s
    PASS  mutants      2 of 2 items passed, 1085 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       7 of 7 items passed, 169 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mariner_trr: 32 passed; not applicable: antenna, levels

G1 had 31 checks because its ``--record`` run wrote ``runs/signoff.csv`` instead of comparing it. Here ``record`` compared all 18 figures with ``runs/signoff.csv`` and each is equal to the recorded value (for example ``setup_slack_ns | 0.01777, recorded as 0.01777`` and ``block_power_mw | 14.958, recorded as 14.958``). All 15 own checks passed, each damaged run among them failing for its stated reason. ``make checksums`` in the clone gave all eleven SHA-256 of the hand-off set exactly as the release notes list them.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command unless named)
     - README and release notes (G1)
     - G3
   * - Block's own power, SRAM figure, total (TT, workload)
     - 14.958, 21.626, 36.584 mW
     - 14.958, 21.626, 36.584 mW
   * - Cell area, cells, synthesis cells
     - 7,026.7 um2, 53,474, 47,501
     - 7,026.7 um2, 53,474, 47,501
   * - Setup at SS, hold at FF
     - +17.8 ps, +7.0 ps
     - +17.8 ps, +7.0 ps
   * - Hold at FF in both modes (``make check-hold-margin``)
     - +7.03 ps
     - +7.03 ps
   * - Clock-pin slew, port-register skew (``func``, SS)
     - 38.6 ps, 37.1 ps
     - 38.6 ps, 37.1 ps
   * - Mean clock arrival at SS and FF
     - 284.2 ps, 156.9 ps
     - 284.2 ps, 156.9 ps
   * - Static IR drop, VDD and VSS
     - 1.55%, 2.31%
     - 1.55%, 2.31% (VSS at ``clkbuf_0_clk``)
   * - Cycles a line, gapless and paced
     - 272, 284.38
     - 272, 284.38
   * - Utilization, SLVT (``make check-final``)
     - 51.73%, 9.24%
     - 51.73%, 9.24%
   * - Hold cells (``make check-hold-cells``)
     - 920
     - 920
   * - M6 and M7 tracks free over the keep-out that release 1.1 leaves free (``make check-keepout-tracks``)
     - 260 of 260, 258 of 258
     - 260 of 260, 258 of 258
   * - DRC (41 of 204 windows)
     - 0
     - 0
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20

The one difference is the control mutant figure. Mutant 109 survived in G3, where G1 counted 19 of 20. The command sets 109 aside only when its analysis of RAM reads finishes, which it did in runs G4 and G5 and not in G3 or in two other runs made beside other jobs (verification notes, section Bench after release 1.2). The bar is 14 of 20.

The build stays under the cache folder as the reference database of the next implementation.

G4: the bench after release 1.2
-------------------------------

Commit 09969b6 carries the improved four-state run and the scan unload after reset (RV-15). G4 is ``signoff run signoff/mariner_trr.toml -j 4 --only lock,design,bench,gatesim,coverage,mutants --out build/signoff/g4`` in a clean clone of that commit beside the lock, with copies of G3's synthesized netlist, final database and macro Liberty copies in its own ``build/flow``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 28 s
    PASS  coverage     3 of 3 items passed, 85 s
    PASS  bench        15 of 15 items passed, 86 s
    PASS  gatesim      24 of 24 items passed, 239 s
    PASS  mutants      2 of 2 items passed, 342 s
            note: control: set aside by rule, without proof, and redrawn: 91, 109. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 110 (control): rtl/trr_kernel_regs.sv:140: u_kernel_regs.u_along_gate.enable inverted

Coverage stayed at 100% of 584 lines and 263 branches, and the mutants at 29 of 30 and 19 of 20 (mutant 111 was drawn in place of 109 and caught by ``reset_midline``). The twelve bench runs and their vectors did not change.

On G3's final database the scan shift simulation of commit 09969b6 printed::

    reset unload: 216 flops of the table checked after 8 cycles with rst_n low, 0 wrong
    SCAN SHIFT PASS 8 chains, 899 shift cycles at 10 ns, 216 flops at their reset value after a functional reset

in 620 s, against about 3 minutes for the shift test alone. Its damaged runs on G3's placed database caught the swapped scan inputs, the wrong polarity and the active copies' gate without its reset term, the last with ``SCAN RESET FAIL 48 of 216 flops``. ``make xcheck`` and ``make xcheck-damaged`` need no database and passed in CI at commit 09969b6.

G5: the release bars with the improved bench
--------------------------------------------

The new fault ``xcheck_line_count_without_reset`` and the scan faults with the new scan shift simulation run only at a release. G5 is ``signoff run signoff/mariner_trr.toml -j 8 --release --out build/signoff/g5`` in the clone of run G4, on a copy of G3's whole flow folder, whose stage hashes equal those of commit 09969b6. It is a run of the release bars, not a new release, and it took 46 minutes::

    PASS  faults       13 of 13 items passed, 1572 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mariner_trr: 32 passed; not applicable: antenna, levels

The new fault's item reads ``xcheck_line_count_without_reset | the command exited with 2 and printed 'm_ref_tdata 85xxxxxx'``, and both scan faults failed the new simulation for their stated reason. Every other figure and verdict equals G3's, except that 109 was set aside again (19 of 20 control mutants caught).

Not run
-------

- ``make signoff`` of commit 09969b6 or later as one command. Its flow stages are release 1.2's, which G3 built, and its checks ran on G3's build in runs G4 and G5, but the own checks of that commit have not run inside one ``make signoff``, where the scan simulation now adds about 45 minutes (the shift check and its three damaged runs).
