Run H2: release 1.3, second pass
================================

H2 builds release 1.3 on the main line at commit ebad8cf, with ``build/`` under a cache folder and the flow at 7 threads. Synthesis, placement, the clock tree and the global route are H1's (their stage hashes did not change). The detailed route and the ECO stage are new: commit dc7f38b keeps V1 pads out of the notches of C-shaped output pins and judges the clock pins in the ECO stage on the extracted wires, and commit ebad8cf finds the scan chains' ends among the port registers and routes nets with router markers again.

Short edges
-----------

In run H1 the own deck found 83 M1.S.2 markers, each a V1 pad hanging 11 nm from a bar of a C-shaped output pin into its notch. While the router works, an M1 strip in the notch of every such pin whose bar faces another shape of its cell closer than 25 nm is an obstruction, 20 nm from the bar and 18 nm from the upright bar. The first version put strips into cells whose C-shaped pin encloses input pins (NOR2x1, NOR3x1, AOI22x1, OAI22x1, AOI211x1, AOI221x1), where they overlapped those pins. That route was stopped after three iterations, and strips within 36 nm of another pin or of the cell's edge are now left out::

    C-shaped pin notches kept clear on M1: 14262 in 31 masters
    [INFO DRT-0199]   Number of violations = 18651.
    [INFO DRT-0199]   Number of violations = 4380.
    [INFO DRT-0199]   Number of violations = 3716.
    [INFO DRT-0199]   Number of violations = 120.
    ...
    [INFO DRT-0267] cpu time = 06:59:30, elapsed time = 01:05:22, memory = 15704.47 (MB), peak = 18099.47 (MB)

The detailed route took 65 minutes, against about 40 in H1. One router marker stays, an M3 spacing between net ``_32638_`` and the widened grid via pad obstructions at (63.72, 54.06) um. The ECO route routed the net again from a new guide and left the marker in place. Its other source is the keep-out's M3 obstruction. The net runs on M2 along the keep-out's south edge on the top track (y 54.045 um), and the M3 pad of its VIA23 there reaches y 54.059 um, 16 nm from the obstruction at 54.075 um. A trial ECO round in a scratch folder (H2a, not committed) made the marker's box an obstruction as well, and the router put the via one M3 track west (x 63.585 um) with the same 16 nm, so the fix has to keep the net off that M2 track. ``make check-short-edges`` finds no marker of any of its 17 rules on the whole layout.

Clock pins
----------

H1's sign-off failed ``clocks`` on two things that the flow did not measure:

- ``u_line_buffer.g_buffer[0].u_sram.read_done_reg`` hangs on an inner net of the register tree, driven by a BUFx24 51 um away (``clknet_3_0_0_clk_regs``, 10 loads). Its clock-pin slew was 86 ps at SS on placement estimates and 77.8 ps at TT at sign-off.
- The tree clocks the scan chain's last flops in ``u_splat_cross`` far ahead of the mean arrival, which makes them port registers in ``shift``.

The ECO stage now measures both on the routed parasitics before its repair. The mean arrival of the constraints (``mean_clock_arrival``) comes without the late or early derate that the session's arrivals carry, so each arrival is scaled by the ratio of the two means. Scaled that way, the flop that H1's sign-off flagged at -60.5 ps reads -60.3 ps. From ``eco_figures.txt``:

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted wires)
     - Before
     - After
   * - Worst port-register offset at SS
     - -60.28 ps
     - +30.58 ps
   * - Worst port-register offset at FF
     - -32.80 ps
     - +30.96 ps
   * - Worst flop clock-pin slew at SS
     - 79.61 ps
     - 52.66 ps
   * - Leaf buffers added
     - 
     - 1 at the slow pin, 68 at early port registers

The first ECO pass compared escaped instance names from the database with the timer's, so its walk from the scan ports found no chain end. It buffered ``deviation[17]_reg``, which a functional path also reaches, but not ``deviation[21]_reg``, and the sign-off of that build failed ``clocks`` at -60.8 ps on it. The second pass finds all 162 port registers that the sign-off counts. The late side cannot be mended by a buffer. The worst late port registers are ``u_ref_ingress.port_data`` at +31 ps, which the ECO stage lists.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Figure (OpenROAD, extracted parasitics, estimates)
     - H1
     - H2
   * - Setup at SS, ``func``
     - +5.27 ps
     - +7.95 ps
   * - Hold at FF, ``func`` and ``shift``
     - +7.23 ps
     - +7.41 ps
   * - Hold buffers on the extracted wires, ECO stage
     - 6
     - 18
   * - Cells after the ECO stage
     - 53,190
     - 53,281
   * - Router markers after the ECO route
     - 0
     - 1 (above)
   * - Own deck, whole layout
     - 83 M1.S.2
     - 0

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the build of commit ebad8cf, with release 1.3's views in ``views/1.3`` and the open items in ``signoff/pending``, ended::

    SIGNOFF OPEN mariner_trr (not signed off): 30 passed; open: routing; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Item
     - H1
     - H2
   * - ``clocks`` port skew, ``func``, SS
     - 60.5 ps (fail)
     - 30.5 ps at ``u_ref_ingress.port_data[16]_reg``, 0 of 162 over
   * - ``clocks`` clock-pin slew at TT
     - 77.8 ps (fail)
     - 38.9 ps
   * - ``routing``
     - pass
     - open, 1 marker (M3 spacing to the keep-out's obstruction)
   * - ``drc``
     - open on 83 own M1.S.2 markers
     - pass (4 of 4), 41 of 204 windows
   * - Setup at SS, hold at FF
     - 
     - +8.36 ps, +7.41 ps
   * - IR drop, VDD and VSS
     - 
     - 1.55%, 1.95%
   * - Block's own power at TT (goal at most 15.8 mW)
     - 
     - 14.949 mW

Timing, power and IR rest on the SRAMs' typical-only views and are estimates.

The own checks of ``make signoff`` ran on the same build. The loop stopped at ``check-final-damaged`` because an uncommitted edit of ``flow/eco.tcl`` (the H2a trial) made that target rebuild the ECO stage. ``make views`` then rebuilt the ECO stage from the routed database at commit 91b8fe3, and all eleven hand-off checksums came out equal to the sign-off's build (release notes, section Release 1.3). The remaining own checks ran on that rebuild, one ``make`` each. 19 of 20 passed, among them ``check-hold-cells`` (875 hold cells, limit 1,628), ``check-final`` (53,281 cells, 51.57% utilization, 7.88% SLVT), ``check-short-edges`` (no marker) and every damaged run. ``check-kit-deck`` failed on the 13 rules in ``signoff/pending`` (204 of 204 windows run, 43,342 counted markers), with the same counts as its first run.
