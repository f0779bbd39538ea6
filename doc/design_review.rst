Mariner-TRR design review
=========================

Each row is a failing case found in the plan before design work, in ordinary operation, at limits, errors and mode changes, and in the budgets. DR-20 to DR-22 came from a second pass over the plan and the requirements. Every fix is in the specification. The last column names the testbench run or flow run that must show the fault fixed. Its state is in the verification notes (sections Testbench runs and Results) and in the run records.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - The renderer leaves one idle cycle after beat 99. The advance, which fell only after the skid ran empty, steps twice without a beat, so the line is packed from stale data and its TLAST spills into the next line.
     - serious
     - Predictive reserve of three beats (the advance stops when two or fewer beats of the current line are held, unless its TLAST beat is among them), a line starts only with that reserve, and the skid is deeper by the reserve.
     - bench ``input_gaps``
   * - DR-02
     - With ``m_ref_tready`` registered at its pin, the egress picks the next beat before it knows whether the current one was taken, so a beat is repeated or lost, or the rate halves.
     - serious
     - ``m_ref_tready`` drives the output slice's load enable directly, the one input not registered at its pin.
     - bench ``output_stalls``
   * - DR-03
     - With ``traj_ready`` from registered state, records 1 and 2 pass while record 0 still waits in the one-entry register, and line n is paired with record n + 1 until the next reset.
     - serious
     - Ready computed from the next occupancy, counting the transfer of the current cycle.
     - bench ``traj_queue``
   * - DR-04
     - Reads of stages 40 and 41 on consecutive edges followed by a two-cycle stall: stage 40 is overwritten before its consumer takes it, and stage 41 counts twice. Line buffers lose pixels the same way.
     - serious
     - The wrapper output is the macro output in the cycle after a read and a held copy afterwards, so the consumer is one edge after the read.
     - bench ``output_stalls``
   * - DR-05
     - ``m_ref_tready`` is low from cycle 1000 and ``rst_n`` is low for one cycle at 1050. Gated counters, sequencers and FIFO pointers see no edge and keep their state, and stale beats leave after the reset.
     - serious
     - Every advance copy and clock gate enable is forced on while the reset is in the pipeline.
     - bench ``reset_stall``
   * - DR-06
     - A reset at beat 100 of a line makes beat 104 column 0 of line 0, and every later line is 208 columns out of place.
     - serious
     - After reset the ingress drops pixel packets until a whole configuration packet (DR-21), lines end at TLAST, and short and long lines are padded or cut with a sticky status bit.
     - bench ``reset_midline``
   * - DR-07
     - 6 um between line buffers with 2 um halos leaves 2 um of rows, too few for the 112 flops and more than 128 hold buffers that each macro needs.
     - serious
     - 6 um of rows beside the two halos, a pitch of about 18.4 um.
     - floorplan check at placement, macro input hold after the clock tree
   * - DR-08
     - Sized from the synthesized area, the outline reaches 57 to 59% at placement and over 60% after the tree and hold repair, after it is frozen.
     - serious
     - Utilization is measured on the routed database, and the outline is sized at RTL freeze from the routed cell area of the first full pass. On the first-estimate outline of 163 x 116 um the block measured 49.8% at placement (run P8), 53.8% after the clock tree (run C1) and 54.08% routed (run F1). The outline was then fixed at 163.1 x 116.5 um from the F1 cell area, which fills 53.7% of it.
     - utilization check on every routed database
   * - DR-09
     - With a registered ``s_ref_tready`` a skid of 3 gives 442 cycles a line, and neighbours with 16 idle cycles a line give 284 to 288.
     - medium
     - Depths derived from the reaction, the reserve and the round trip (specification, sections Global stall, Ingress and Egress), the 272-cycle rate measured with gapless neighbours and a paced run recording its own figure.
     - bench ``workload`` and ``paced``
   * - DR-10
     - At d = +768 the split puts its second weight on bin 7, and a 24-bit sum of deviation and yaw term (0x7FFDA0 + 1000) wraps and clamps to the wrong end.
     - medium
     - The sum is formed at full width before the clamp, the span is -768 to +768, and the zero weight at +768 is dropped.
     - bench ``arith``
   * - DR-11
     - Unwritten records counted as zero deviation while written ones carry the yaw term, so with steady yaw the zone kernels slide half a pixel over the first 256 lines.
     - medium
     - An unwritten record reads as the on-path record of the current line, with the current yaw.
     - bench ``history``
   * - DR-12
     - With every stage at d = +256 the kernel is [0,0,0,0,256,0,0], and whether output line m then equals input line m + 1 or m - 1 was open.
     - medium
     - Bin k weights line m + k - 3 and column c + k - 3.
     - bench ``arith``
   * - DR-13
     - Output line m needs input line m + 3, so the last three lines of a finite swath stayed in the pipeline.
     - medium
     - A swath ends with three copies of its last line and three records.
     - bench ``history``
   * - DR-14
     - A readback requested between input lines n - 1 and n was decoded while output line n - 4 was still in the lanes, and could land before its TLAST.
     - minor
     - Answered between output lines n - 4 and n - 3, as one beat with TUSER and TLAST set.
     - bench ``config``
   * - DR-15
     - Buffers not yet written are weighted 0, but 0 x X is X in four-state simulation, so output lines 0 to 2 are unknown there.
     - minor
     - The data of an unwritten buffer is forced to zero before its multiplier.
     - four-state Icarus run, ``make xcheck``
   * - DR-16
     - Ready registers reset on the same edge as the registers behind them, so a transfer offered in the last cycle before that edge completes into a register being cleared.
     - minor
     - Readies cleared from the first reset stage, and transfers that complete while the reset moves through the pipeline are dropped.
     - bench ``reset_midline``
   * - DR-17
     - The sign-off power adds the stated macro power to the macro Liberty's own clock-pin energy, an estimated 66 mW from the kit's macro Liberty against the stated 20.5 mW (six line buffers and the kernel queue at 2.5 mW each, the trajectory SRAM at 3 mW).
     - minor
     - Sign-off reads run-time Liberty copies of the three macros without internal power.
     - sign-off power, run F1: 39.1 mW in total with 21.6 mW in the macros, against the stated 20.5 mW. The 1.1 mW difference was not broken down.
   * - DR-18
     - The size limit of 100,000 cells lets synthesis reach 150,000.
     - minor
     - No change: the limit is a ceiling. The planned size is held by the placed-cell count against about 50,000, with ZONES set after trial synthesis.
     - placed-cell count in runs/
   * - DR-19
     - Per-bin rounding gives weight sums from 253 to 259, so a flat 4095 field comes out near 4000 through two kernels of sum 253.
     - minor
     - No change, because the rounding is required. The specification states the gain range, so tests do not expect exact flat fields.
     - bench ``arith`` (flat field)
   * - DR-20
     - Only a reset started a swath. A second swath after 1000 lines and three closing copies began at line 1003, put a closing copy on the output, read the first swath's records for 255 lines (each clamped to +768) and lost the top-edge replication.
     - serious
     - SWATH_START in CONTROL. At the next line start it restarts the swath's line number, the record fill counter, the line history and the three-line output suppression, as a reset does.
     - bench ``swaths``
   * - DR-21
     - A reset after the TLAST of line 99 and before line 100: the ingress, waiting for a TLAST, dropped all of line 100, and line 101 was paired with record 100 from then on, with no status bit. Resuming on a TLAST also rendered with the configuration that the reset cleared.
     - serious
     - After reset the ingress drops pixel packets until a whole configuration packet, and line 0 and the first record are those of the line after that packet.
     - bench ``reset_midline``
   * - DR-22
     - The yaw product had no unit or scale. Read as yaw in 1/256 pixel per column, a yaw of 4 reached the clamp in an outer zone, and only 9 yaw codes were distinct there.
     - medium
     - Yaw in 2^-16 rad, zone offset in pixels, and the product scaled to 1/256 pixel by floor((Y x O + 128) / 256) before it is added to the deviation.
     - bench ``arith`` (yaw scaling)

Review of the signed-off block
------------------------------

A second review read the block of run F2 as a top-level team reads a hand-off. Its findings did not change the RTL's function, so the RTL stayed frozen and the fixes went into the constraints, the flow and the hand-off views, with one rebuild (run F3). RV-10 concerns the documents alone. RV-11 was found later, in the way release 1.1 was signed off. RV-12 and RV-15 came from reading release 1.2 after its sign-off, in the way it was built and in the gaps that its verification notes list.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RV-01
     - ``func`` held ``scan_en`` at 0 and ``shift`` at 1 by case analysis, so no path from ``scan_en`` to a scan flop's SE pin or a clock gate's test enable was timed in any mode, and the timing views had no arc on ``scan_en``. A late ``scan_en`` before a capture edge would have gone unseen here and at the top.
     - serious
     - ``shift`` times ``scan_en`` as data under the 3 ns port budget, with no case analysis, so shift and capture at 100 MHz are both timed. The hand-off has timing views for each mode.
     - shift reports of the ``scan_en`` paths at SS and FF in run F3, sign-off ``slack`` in ``shift``
   * - RV-02
     - The abstract obstructed the whole die on every layer, the implant layers and M1 to M5 included, so the top could neither place the process monitor in the keep-out nor route to it there.
     - serious
     - The abstract leaves the keep-out open on the placement and implant layers, on M1 to M5 and on V1 to V4. On M6 and M7 it shows the block's own wires and straps instead of one obstruction, so the top can reach the keep-out on free tracks of those layers from the block's edge.
     - ``make check-abstract`` (fails on the abstract of run F2), sign-off ``rebuilt``
   * - RV-03
     - Hold at FF was +0.8 ps in run F2, on ``u_traj_buffer.address[7]_reg`` to the trajectory SRAM's ``addr_in[7]``, whose hold requirement comes from a typical-only view. The 10 ps margin of the clock tree stage did not reach sign-off, and a flat top sees hold 4 to 6 ps worse.
     - medium
     - The specification states a sign-off hold margin of 5 ps at FF in both modes, and the ECO stage repairs hold on extracted parasitics with a 7 ps margin.
     - ``make check-hold-margin`` (fails on run F2), run F3
   * - RV-04
     - The ECO stage could not route. The router started on the routed database reported 770 M1 and M2 spacing markers after its first pass and removed none (run E2), also on the unchanged database.
     - medium
     - The markers all joined the clock tree's root nets, which carry the tree's double-spacing rule, to the rails at their drivers' pins. The ECO stage drops that rule before its route.
     - run E3 (six hold buffers routed to 0 markers in 12.5 minutes), the ECO stage of run F3
   * - RV-05
     - The hand-off constraints sourced the sign-off tool's procedures from a path of the build machine, so a top level that read them failed or had to guess the clock latency.
     - medium
     - Self-contained constraints for ``func`` and ``shift``, written from the finished design with the port budgets as numbers at the block's clock arrival.
     - hand-off views of run F3, read in a fresh OpenSTA session
   * - RV-06
     - Nothing pinned down which layout was handed over, since the GDS, netlist and parasitics are rebuilt and not committed.
     - medium
     - The release notes give the SHA-256 of the release build's GDS, netlist and parasitics, and the GDS is written without time stamps. A clean rebuild of the release commit gives the same checksums.
     - release notes, run F4 (all eleven checksums equal to F3's)
   * - RV-07
     - The routed picture showed mostly the M6 and M7 straps, and the macro names were clipped.
     - minor
     - Pictures of the final design with macro outlines and names and the keep-out, one coloured by unit.
     - ``make picture``, pictures in runs/
   * - RV-08
     - The own checks' damaged copies ran only as make targets, so the sign-off's ``faults`` check had nothing to judge.
     - minor
     - A fault entry for each damaged copy in the sign-off configuration, the slow ones at a release only.
     - sign-off ``faults``
   * - RV-09
     - The placement step that adds port buffers left the port's name on the net that feeds an output buffer, and the ECO stage renamed it after routing.
     - minor
     - The placement step gives the port's name to the buffer's output net, and the ECO stage no longer renames.
     - sign-off ``structure`` and ``equiv`` in run F3
   * - RV-10
     - The README and the release notes called release 1.0 tag ``v1.0``, but the repository as delivered holds no tag, so that name leads nowhere.
     - minor
     - The README and the release notes name releases by commit. Release 1.0 is commit 51ed9f6.
     - README and release notes
   * - RV-11
     - Release 1.1 was signed off in run F5 on a build made by three make commands at three commits (2de0917, 1dec6c0 and a4ca591). It had never been rebuilt by one command from its own commit, yet release 1.2 takes its references from release 1.1's final database.
     - medium
     - ``make signoff`` as one command in a clean clone of commit ac842db, the last commit of release 1.1, with no lock beside the clone, so that ``lock`` reads N/A (PWR-02).
     - run F7: one ``make signoff`` of ac842db, both releases SIGNOFF PASS, 22 checksums equal to the release notes
   * - RV-12
     - Release 1.2 (commit 2980bd3) was built in its clone by ``make groute``, by ``make groute`` again after the clock slew commit 2729b9b and by ``make views``, and signed off by a fourth command (run G1). No ``make signoff`` of the release commit from a clean clone had run, which is what RV-11 found for release 1.1.
     - medium
     - ``make signoff`` as one command in a clean clone of commit 2980bd3, with the lock beside it, compared with the README, the release notes and ``runs/signoff.csv``. Its build is kept as the reference database of the next implementation.
     - run G3: one ``make signoff`` of 2980bd3, SIGNOFF PASS with 32 checks, 18 of 18 recorded figures and 11 of 11 checksums equal, 15 own checks pass
   * - RV-15
     - Three gaps of the bench. Control mutant 110 (``u_kernel_regs.u_along_gate.enable`` inverted) passes all twelve runs. The four-state run reads no register back, so a LINE_COUNT without reset passes it. No test holds the reset term in the enable of the active copies' clock gate.
     - medium
     - Mutant 110 changes no output in any cycle, by the reasoning in the verification notes (section Bench after release 1.2), so no test at the ports can catch it, and mutant 109, a new survivor of the same kind, is shown the same way. The four-state run reads every register back after power-up and after a reset in mid-line, with a damaged copy and a release fault for the line count without reset. The scan shift simulation unloads the configuration registers after a functional reset and compares them with their reset values, with a damaged netlist whose active copies' gate has lost its reset term.
     - ``make xcheck`` and ``make xcheck-damaged``, the fault ``xcheck_line_count_without_reset``, ``make scan-sim`` and ``make scan-sim-damaged`` (run G3's databases), and runs G4 and G5

Release 1.1
-----------

The line count readback of release 1.1 changes the architecture, so it got the same review, against the requirements and the released specification and RTL, with cases worked through the change. The fixes are in the specification (sections Configuration registers, Swath start, Configuration unit and Release 1.1), in the ECO stage and in the release 1.1 tests.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - ECO-01
     - Release 1.0 has 5,117 scan flops in chains of 640 (true) and 639 (inverted), cut as stripes by x, and 226 of the configuration unit's 259 flops are in chains 5 and 6. Stitched by location, the 24 new flops make those chains about 651 long against 639, which fails the chain balance target. The scan shift simulation then finds 5,141 scan cells against 5,117 described and stops, and the scan view handed to the top no longer fits the layout.
     - serious
     - The chains stay within one flop of each other (five of 643 and three of 642), even where a chain must run to the configuration unit and back. The chain description and its polarities are traced again from the ECO database and handed over as the scan view of release 1.1. The scan view of release 1.0 is unchanged.
     - the ECO run record E4 in runs/, the floorplan and scan check and ``make scan-sim`` on the ECO database, and the 1.1 scan view under ``rebuilt`` in run F5
   * - ECO-02
     - The change first hung the count on the active copies' clock gate, but the configuration unit has none. Its active copies are flops with load multiplexers on ungated leaves. On the nearest existing leaf, 24 more clock pins (about 11 fF) would move that leaf and every sink on it by about 7 ps at FF and 14 ps at SS (estimates), against hold at FF 2.4 ps above the 5 ps margin and 6.2 ps of setup slack in run F3. The ECO stage also drops the clock tree's routing rule from every clock net because its repairs touch no clock net, which no longer holds.
     - medium
     - The load multiplexers count in the size of the change. The new flops hang on a new leaf buffer beside them, fed from a clock net above the leaves, so no existing leaf's load changes. The routing rule of the changed clock nets is set in the ECO script with a written reason.
     - the ECO run record E4 in runs/ (latency of the new sinks, largest latency change at an existing sink), setup and hold in run F5
   * - ECO-03
     - The specification's Swath start section said that the line count restarts at 0 at the first line of a swath, and DR-20 said that SWATH_START restarts it as a reset does. In the swaths case, whose second swath starts with SWATH_START before line 13 after reset, a testbench written from the specification expects a LINE_COUNT readback of 0 in that packet, and the design answers 13.
     - medium
     - The count within a swath is now the swath's line number (Swath start, DR-20). The LINE_COUNT row states that it runs on across swaths.
     - bench ``swaths`` on the release 1.1 vectors, with a LINE_COUNT readback in the packet that writes SWATH_START
   * - ECO-04
     - With a count that changes when the active copies do and a reset value of 0, the start of line 0 steps it to 1 at the edge that ends phase 0. The readback of the first configuration packet after reset, answered from phase 1, returns 0x85000001 instead of 0x85000000.
     - medium
     - The count resets to 0xFFFFFF, which is never read because every answer follows a line start.
     - bench ``config`` and ``reset_midline`` on the release 1.1 vectors, with a LINE_COUNT readback in the first configuration packet after reset and in the one after a reset in mid-line
   * - ECO-05
     - The packet before line 5 of the config case writes 0x05, the bench's only write to an unknown address. With 0x05 known, the read of 0x7F in the same packet still sets BAD_ADDRESS, so the expected output does not change. The write rule loses its test unnoticed, and a mutant that leaves 0x05 out of the address decode would survive.
     - medium
     - That write moves to another unknown address (0x06). An existing case gains a gap with only a write and a readback of 0x05, followed by a STATUS readback that must show BAD_ADDRESS clear. The bench keeps its twelve runs.
     - bench on the release 1.1 vectors: ``config`` with the write to 0x06, and the gap that writes and reads 0x05

Release 1.2
-----------

Release 1.2 keeps the function but changes the implementation, the flow and the sign-off configuration, so its plan got the same review. The review read the requirements, the whole plan with its release 1.2 part, and the released specification, flow scripts, run records and integration notes, and worked cases through the plan. The fixes are in the specification (sections Clocking and scan, Hold margin and Release 1.2), in the flow, in the sign-off configuration and in the order of the runs. PWR-04 was already met by the lock as it stood.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - PWR-01
     - The flow of releases 1.0 and 1.1 repaired hold with 10 ps of margin at the clock tree stage and at global route, and detailed routing still left only +0.83 ps (F2) and +1.08 ps (F3) at FF before the ECO round. A single repair after routing would have to put about 1,500 cells into finished wiring, where ECO rounds of 133 cells (E1) and 171 cells (E4) already stopped on DRT-1231 or stayed at 314 markers.
     - serious
     - A repair stays before detailed routing. It uses the kit's delay cells and a 12 ps margin at global route, the 5 ps sign-off margin plus the drift from the route estimate to the extracted design measured in run F5. The routed ECO stage repairs only what is left, with 7 ps.
     - run G1: +11.6 ps at FF before detailed routing, +3.6 ps after it, +7.0 ps after the routed ECO round, which added one buffer. ``make check-hold-margin`` passes in both modes
   * - PWR-02
     - At commits 51ed9f6 and a4ca591 the ``config``, ``history``, ``reset`` and ``swaths`` vectors are release 1.0's, while the new lock holds release 1.1's. Rebuilt in a clone beside the lock, both releases fail ``lock`` and ``make signoff`` exits 1, the release 1.1 rebuild that gives the breakdown included.
     - serious
     - Older releases are rebuilt in a clone with no lock beside it, where ``lock`` reads N/A, and the run record says so.
     - run F7, whose record quotes the N/A line of ``lock``
   * - PWR-03
     - The integration notes invite the top to route the process monitor's nets on the M6 and M7 tracks that are free over the keep-out (260 and 258 of 313 in release 1.1), and the block's clock nets cross the box on M6. A new implementation routes those layers anew, so a top wire on a track that release 1.1 leaves free can short to a release 1.2 wire while ``frozen`` still passes on ports, pins, pin order and outline.
     - serious
     - Every track that release 1.1 leaves free over the keep-out stays free, checked against release 1.1's list. The integration notes tell the top to check its wires over the block against the new abstract.
     - ``make check-keepout-tracks`` on the final database (run G1: 260 of 260 and 258 of 258 still free), and its fault with one wire on a reserved track
   * - PWR-04
     - A locked ``tb/`` without a ``tb/pending`` counts as an empty locked list to which only tool rows may be added. A missed goal could not be listed, and ``lock`` in CI would fail.
     - serious
     - The lock carries a ``tb/pending`` with the single row ``*``, so any row may be listed. The review tried it with ``signoff lock`` on a copy that lists a goal row and a mutants row (pass) and on the same copy without the ``*`` row (fail). ``tb/pending`` is the project's list of open items, because the command takes only one list.
     - the lock with its ``tb/pending``, checked by ``lock`` in CI
   * - PWR-05
     - Run F5 took 114 minutes for release 1.0 from synthesis, 44 for the ECO and 26 for the two sign-offs, so a release 1.1 rebuild needs about 3.1 hours. A release 1.2 pass with sign-off needs about 2.1 hours and the closing ``make signoff`` with ``--release`` about 2.4 hours. In a row that is 7.6 hours, with no time for a second attempt in an eight-hour stretch.
     - serious
     - The rebuild runs beside the first release 1.2 pass, with the flow held at 7 threads so that both fit on the machine. Levers are judged at the clock tree stage and at global route (``make groute``), one pass chooses and one signs off, and work lands between runs.
     - runs C2 (the tree judged at the clock tree stage), F7 and G1 side by side, and G1 judged at global route before its detailed route
   * - PWR-06
     - The stated SRAM powers add up to 20.5 mW, and the sign-off's SRAM figure of 21.6 mW also holds about 1.1 mW of leakage and switching that the SRAMs' Liberty copies keep. A goal on the total power with the stated SRAM power unchanged could be read as 36.3 mW or as 37.4 mW. Vt swaps are worth about 0.1 mW at TT.
     - medium
     - The goal is on ``power_mw - macro_power_mw`` (at most 15.8 mW), ``macro_power_mw`` stays within 1% of release 1.1's 21.625 mW, and Vt swaps are not a lever for this figure.
     - the breakdown of release 1.1 in the record of run F7, and the goals of the release 1.2 sign-off (run G1: 14.958 mW, and 21.626 against 21.625 mW)
   * - PWR-07
     - In run F5 the clock-pin slew is 54.3 ps against the 60 ps limit and the port-register skew 32.0 ps against 44.4 ps. Smaller tree buffers and larger clusters spend these margins first. A separate branch for the SRAM clock pins undoes their present connection, and an earlier separate macro tree ran 150 ps ahead of the flops.
     - medium
     - Both limits are held at the clock tree stage, and the SRAM clock pins keep their place on the register tree.
     - run C2 and run G1's clock tree stage (slew and arrival, estimates), and ``clocks`` at sign-off (run G1: 38.6 ps and 37.1 ps)
   * - PWR-08
     - CI checks the placed database for chained flops. Chains stitched after the clock tree leave every flop unchained there, so CI fails.
     - medium
     - The chains are stitched at placement from the clock-gate groups and their places.
     - ``make check-floorplan`` in CI, and ``make scan-sim`` on the final database (run G1: 8 chains)

Runs F7 and G1 have shown each of these, and run G3 repeated G1's figures by a single ``make signoff`` of release 1.2 from a clean clone (RV-12).

Release 1.3
-----------

Release 1.3 answers faults in release 1.2's layout that its sign-off passed. The rules that the flow's deck leaves out were taken from the kit's design rule manual, with a drawn case for each, and the clock findings come from the sign-off of the first pass (run H1). The fixes are in the floorplan, the router's obstructions, the ECO stage and the own checks (specification, section Release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - LAY-01
     - The south pins ``clk``, ``rst_n`` and ``scan_en`` are 48 nm wide on M5, an even multiple of the minimum width, which M5.W.3 bars. The sign-off draws 41 of 204 windows and only ``--seed 5`` puts one on them.
     - serious
     - Each pin is one M5 track wide on the track nearest its former centre, listed under ``[frozen]`` ``except``. The kit's deck runs on every window in an own check.
     - ``make check-kit-deck`` and ``make check-kit-deck-damaged`` (run H2), the tool row ``kit-deck:drc:windows``
   * - LAY-02
     - The kit's deck reports none of the M1 to M3 spacing rules at short edges (S.1 to S.5) and none of the tips on adjacent M5 and M7 tracks (S.3). The stock gcd block breaks them 121 times.
     - serious
     - An own deck measures them. The router takes V1 pads only inside the cells' pins and keeps 25 nm from the grid's M3 via pads.
     - ``make check-short-edges-cases`` (CI), ``make check-short-edges``, ``make check-short-edges-damaged``, the fault ``gds_short_edge_gap`` and the own deck in ``drc``
   * - LAY-03
     - The via-in-pin rule lets a V1 pad hang 11 nm from a bar of a C-shaped output pin into its notch, which leaves a bar edge under 36 nm at 18 nm from the cell's own shape (M1.S.2, 83 markers in run H1).
     - serious
     - An M1 strip in each such notch is an obstruction while the router works.
     - ``make check-short-edges`` (run H2: no marker)
   * - LAY-04
     - The tree hangs one flop on an inner net 51 um from its buffer (77.8 ps of clock-pin slew at TT, limit 60) and clocks a scan chain's last flop 60.5 ps ahead of the mean (limit 44.4). The flow measured neither.
     - serious
     - The ECO stage measures both on the extracted wires and adds leaf buffers.
     - ``clocks`` at sign-off (run H2)
   * - LAY-05
     - The ECO's hold buffers and their nets had one name, which broke every netlist check of run H1.
     - serious
     - The nets get names of their own.
     - ``gatesim``, ``equiv``, ``rtl`` and ``make scan-sim`` (run H2)
