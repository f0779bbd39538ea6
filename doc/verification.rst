Mariner-TRR verification
========================

The block is checked against the reference model at stream level. The model in ``model/trr_model.py`` was written from the specification before the RTL, and ``model/gen_cases.py`` turns it into the vector files in ``tests/cases/``. The top-level testbench in ``tb/mariner_trr_tb.sv`` is written from the specification. It drives the three streams with the timing of each run, and compares every output beat with the model's, in order.

The main line has release 1.1's function, so the model and the vectors include LINE_COUNT, and the bench runs on ``rtl/`` and ``tests/cases/`` directly. The specification's limits are locked. The testbench and the vectors were locked up to release 1.2 and are open again for the bench work after it (section Bench after release 1.2), so open items now go into ``signoff/pending``.

Vector cases
------------

Each case has three files: the reference input beats, the records and the expected output beats, split into segments. Segment k is what the neighbours send after the k-th reset. The first word of each file is its word count. ``python3 model/gen_cases.py --check`` regenerates every file and fails on any difference, and CI runs it.

.. list-table::
   :header-rows: 1

   * - Case
     - Segments
     - Content
   * - ``workload``
     - 1
     - 24 lines and three closing copies, random pixels, a trajectory with small deviations, yaw and zone offsets
   * - ``config``
     - 1
     - packets between many lines, up to six readbacks in a gap, every register, bad addresses, STATUS clears, short and long lines, SWATH_START, a packet taken while the job of a one-beat line still runs
   * - ``arith``
     - 11
     - deviations of -768, -767, 767 and 768 on both axes with full and small clamps, the 24-bit wrap, one-pixel shifts both ways on each axis, flat fields with weight sums of 253 and 259, yaw scaling
   * - ``history``
     - 1
     - 300 lines with steady yaw and three closing copies, so the record history fills and the fill counter saturates, and a six-pixel step on both axes at line 200, so the older stages clamp to the kernel's ends and the outer weights reach 156 to 200
   * - ``swaths``
     - 1
     - two swaths without a reset, short and long lines, kernels that differ by zone
   * - ``reset``
     - 4
     - four short swaths, each opened by a configuration packet, for resets in mid-traffic
   * - ``readback``
     - 2
     - every readable register read back in the first three gaps after power-up and again after a reset in mid-line, LINE_COUNT first, then writes of every writable register, a write to an unknown address and five readbacks in one gap. Only the four-state run sends it

LINE_COUNT readbacks
~~~~~~~~~~~~~~~~~~~~

The LINE_COUNT readbacks of release 1.1 sit in gaps of the existing cases, and the ``workload`` and ``arith`` vectors have none.

.. list-table::
   :header-rows: 1
   :widths: 12 20 25 43

   * - Case
     - Gap
     - Readbacks (expected)
     - Checks
   * - ``config``
     - before line 0, after a dropped pixel packet
     - LINE_COUNT (0x85000000)
     - first packet after reset, and a dropped packet is not a line (ECO-04)
   * - ``config``
     - before line 7
     - write of 0x05, LINE_COUNT (0x85000007), then STATUS (0x81000000)
     - the write is ignored and sets no BAD_ADDRESS (ECO-05)
   * - ``config``
     - before line 8
     - write of 0x0B alone, STATUS (0x81000004)
     - a write to an unknown address sets BAD_ADDRESS, cleared again before line 9
   * - ``config``
     - before line 10, with SWATH_START
     - LINE_COUNT (0x8500000A)
     - the count runs on across swaths
   * - ``config``
     - before line 17
     - 0x7E alone (0xFE000000), STATUS (0x8100000C)
     - a readback of an unknown address sets BAD_ADDRESS
   * - ``swaths``
     - before lines 0 and 13, both with SWATH_START
     - LINE_COUNT (0x85000000, 0x8500000D)
     - first packet after reset, and no restart at the second swath (ECO-03)
   * - ``reset``
     - first packet of each segment, and one later gap in segments 0 to 2
     - LINE_COUNT (0x85000000, then 2, 1 and 4)
     - after a reset in mid-line (``reset_midline``, segment 1), right after TLAST (segment 2) and with a dropped whole packet (segment 3) (ECO-04)
   * - ``history``
     - before line 256
     - LINE_COUNT (0x85000100)
     - the carry into bit 8

In release 1.1 the write to 0x05 in the gap before line 5 of ``config`` moved to 0x06 (ECO-05). That gap also reads 0x7F and the missing zone, so the write rule and the read rule of BAD_ADDRESS each mask the other there, as they did in release 1.0. The gaps before lines 8 and 17 test each rule alone. The model's unit tests gained two values, a LINE_COUNT readback sequence and the wrap from 0xFFFFFF to 0.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Stimulus
     - Covers
   * - ``workload``
     - workload
     - gapless neighbours; prints ``FIGURE cycles_per_line``
     - throughput, DR-09, power activity
   * - ``paced``
     - workload
     - 16 idle input cycles a line at random beats; prints ``FIGURE paced_cycles_per_line``
     - DR-09
   * - ``input_gaps``
     - workload
     - ``s_ref_tvalid`` gaps of 1 to 5 cycles at random beats, always at the first four beats and at beats 99 and 254
     - DR-01
   * - ``output_stalls`` (two seeds)
     - workload
     - random ``m_ref_tready`` with one- and two-cycle drops, AXI4-Stream stability checks
     - DR-02, DR-04
   * - ``traj_queue``
     - reset
     - three records queued at reset release, back-to-back records
     - DR-03
   * - ``reset_stall``
     - reset
     - a one-cycle reset during a long ``m_ref_tready`` stall
     - DR-05
   * - ``reset_midline``
     - reset
     - resets in mid-line with the renderer going on, transfers offered in every cycle around the reset, an access in the first cycle after it on every port, a reset right after a TLAST
     - DR-06, DR-16, DR-21, ECO-04
   * - ``config``
     - config
     - random gaps and ``m_ref_tready`` drops
     - DR-14, shadow and active copies, ECO-04, ECO-05
   * - ``arith``
     - arith
     - gapless
     - DR-10, DR-12, DR-19, DR-22
   * - ``history``
     - history
     - paced input, so stalls fall on reads of real records
     - DR-11, DR-13, DR-04
   * - ``swaths``
     - swaths
     - gapless
     - DR-20, zone boundaries, ECO-03

Within a segment the output must equal the model's exactly. At a reset, the beats received so far must be a prefix of the segment's output, and the next segment must then come out whole. The bench also checks that the readies and ``m_ref_tvalid`` fall on the edge after ``rst_n`` is sampled low, that no control output is unknown after reset, and it ends a run with BENCH FAIL after 20,000 cycles without an output beat.

Results
-------

The main line's figures come from the sign-off command's ``bench``, ``coverage`` and ``mutants`` checks at commit 704907b (ZONES = 3). That commit put the configuration registers, the line count, the readback request addresses and answer word and the ingress command word behind twelve clock gates, 303 flops in all, with the reset in the enables of the groups that have one, and gave ``trr_config`` a ``scan_en`` input (specification, section Configuration unit).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 runs pass on the locked testbench and vectors
   * - coverage
     - 100% of lines and 100% of branches
   * - mutants
     - 29 of 30 over all modules and 19 of 20 in control logic caught (bars 26 and 14)

The two survivors and a probe of the new reset terms are listed below. The bench is locked, so none of them can get a better test in this release.

The first sign-off of release 1.2 (run G1, at commit 53c6b37) repeated these three figures and added ``gatesim`` (every run on the synthesized and the final netlist, 24 of 24), ``equiv`` (5,139 of 5,139 registers proved) and ``rtl`` (4,550 of 5,173 registers proved and the rest, 623 compare points, on 64 random runs of 20,000 cycles, as in release 1.1). All 15 of the project's own checks passed there, among them the scan shift simulation through all eight chains of the final netlist (``SCAN SHIFT PASS 8 chains, 899 shift cycles at 10 ns``) and the four-state run, and each damaged run failed for its stated reason.

Known weaknesses
----------------

- Mutant 110 in control logic, ``u_kernel_regs.u_along_gate.enable`` inverted (``rtl/trr_kernel_regs.sv``, line 140), passes all twelve runs. It is equivalent by reasoning, not by proof (section Bench after release 1.2), so no test at a port can catch it.
- Mutant 109 in control logic, ``~write_enable`` stuck at 1 in ``u_traj_buffer.u_sram.read_done`` (``rtl/trr_sram_traj.sv``, line 36), passes all twelve runs. The command sets it aside in some runs and leaves it a survivor in others. It is equivalent by reasoning, not by proof (section Bench after release 1.2).
- Bit 7 of the line buffer's beat index, inverted (``u_line_buffer.beat[7]``, ``rtl/trr_line_buffer.sv``, line 40), survives as in releases 1.0 and 1.1. It is equivalent by reasoning (section Release 1.0).
- The reset term in the enable of the active copies' clock gate reaches no port, because every use of the active copies follows a line start that reloads them (specification, section Reset of the block). The scan unload after a functional reset holds it (section Four-state and scan shift simulations), but only on netlists, so the bench's mutants of that term cannot be caught on the RTL.
- The four-state run cuts its second segment by one reset of three cycles at one place in a line. Requests still pending at a reset, output stalls during readback and writes in the first packet after a reset are left to the bench's ``reset`` and ``config`` runs, which start from known values.
- The wrap of the count at 2^24 in the RTL, which needs 16.7 million lines. The model's wrap is a unit test.

The project's own checks
------------------------

- ``model/test_model.py``: 16 hand-worked values from the specification. A copy of the model without the yaw rounding, and one with the vertical taps reversed, each failed it.
- ``model/gen_cases.py --check``: an edited hex digit in one expected-output file, and a deleted record file, each made it fail.
- ``scripts/check_floorplan.tcl``: ``make check-floorplan-damaged`` runs it on a copy with a line buffer moved into the keep-out and on a copy with a pin on the wrong edge, and passes only if both fail.
- The same script on the final database (``make check-final``) holds the specification's targets that the sign-off tool does not measure: utilization by the specification's formula (DR-08), the placed-cell count against the planned 50,000 within a fifth (DR-18), SLVT at most 28% of cells, no cell and no M1 to M5 shape of any net in the keep-out (signal wires read segment by segment and via by via from each net's wire, router patches judged on the GDS by ``make check-keepout-gds``), pins on their edges and on M4 or M5, the scan chains, and no signal wire above M7. ``make check-final-damaged`` runs it on a copy of the final database with an added signal wire across the keep-out on M3 that goes on up to M8, and passes only if both the keep-out and the layer items fail. An earlier version of the layer item stopped reading a wire at its first patch, and it had never run on a routed database.
- ``scripts/check_hold_margin.sh`` (``make check-hold-margin``) holds the finished design's hold slack at FF in ``func`` and ``shift``, from the finish stage's reports on the extracted parasitics, to the block's sign-off margin of 5 ps. It failed on the F2 build (+0.83 ps in both modes), and ``make check-hold-margin-damaged`` shows it failing on a copy of the figures 1 ps under the margin.
- ``scripts/check_abstract.py`` (``make check-abstract``) reads the abstract and fails on any pin or obstruction over the keep-out on the implant layers, M1 to M5 and V1 to V4, and on M6 or M7 without an obstruction there or with one that covers the whole box. It failed on the abstract of run F2 (13 layers) and passes on the abstract written from the F2 database by the current views stage. ``make check-abstract-damaged`` shows it failing on a copy with one M3 obstruction at the keep-out's centre.
- ``scripts/keepout_tracks.tcl`` (``make keepout-tracks``) counts what crosses above the keep-out for the integration notes. It failed on a database that could not be read, on the placed database (no routed signal wires) and on a routed copy with an M3 wire across the box. A truncated database made OpenROAD crash and hang in its stack-trace handler, which the script does not guard against.
- The same script with release 1.1's list of free tracks (``make check-keepout-tracks``) fails when anything of the block lies on an M6 or M7 track that release 1.1 leaves free over the keep-out (PWR-03). ``make check-keepout-tracks-damaged`` puts one signal wire on a listed M6 track across the box and passes only if the check fails on that track alone.
- ``scripts/hold_cells.tcl`` (``make check-hold-cells``) counts the hold buffers and delay cells of the final database and fails above half of release 1.1's 3,256, which the same script counted on release 1.1's final database of run F5. ``make check-hold-cells-damaged`` adds one unplaced hold buffer more than that limit and passes only if the check fails on the count. Both new checks were seen to fail on their damaged copies when they were added.
- The sign-off configuration has a fault for each damaged copy above (``[[fault]]``, the hold-cell and reserved-track faults among them), made by the same damage scripts (``scripts/damage_floorplan.tcl``, ``scripts/damage_gds.py``, ``scripts/scan_shift_damage.tcl``, ``scripts/damage_file.sh`` and two patches in ``tests/cases/faults/``). The four-state, scan and final-wire faults run at a release only, because each takes minutes.
- The flow's own stops: reading an SDC that names a missing port stopped with STA-0366, an SDC without the ``scan_out`` delays left 8 unconstrained endpoints and stopped placement, a sliver row beside a macro stopped the floorplan with PSM-0069, and a macro past the core stopped the macro legality check.

Layout checks
-------------

The sign-off's ``drc`` check runs the kit's deck on a sample of the die's 10 um windows (41 of 204) and fails on each rule that stock blocks do not break. Two kinds of fault pass it:

- A fault outside the sampled windows. Release 1.2's south pins were 48 nm wide on M5 and broke rule M5.W.3; only a draw with ``--seed 5`` puts a window on them.
- Spacing at short edges. On a layout made to break each rule (``tests/cases/short_edges.py``), the kit's deck reports none of the M1 to M3 spacing rules S.1 to S.5 and none of the tips on adjacent M5 and M7 tracks (S.3): its filters drop every M1 to M3 gap whose marker touches an edge of another length class, and it widens M5 and M7 shapes along the wires, where M4 and M6 are rightly widened across them.

``signoff/decks/short_edges.drc`` measures the second kind. It classes each pair of facing edges on M1 to M3 by length, as the design rule manual's Table 3.12.1 does (over 36 nm, 24 to 36 nm, under 24 nm), and measures the spacing each class pair asks. On M5 and M7 it widens each shape across its tracks by one pitch and measures 40 nm between tips on adjacent tracks. The rule for line ends on adjacent tracks with a parallel run (S.4) is not measured. The deck runs in the sign-off's ``drc`` check as an own deck (items ``own/short_edges/RULE``) and on the whole layout by ``make check-short-edges``, and ``scripts/drc_markers.py`` counts its markers by rule.

- ``make check-short-edges-cases`` (CI): the case layout must give exactly the 22 markers of ``tests/cases/short_edges.expected``, with none at the cases that sit at a rule or that another rule covers. A changed count in the expected list made it fail.
- ``make check-short-edges-damaged`` and the fault ``gds_short_edge_gap``: an M2 tip 22 nm from an M2 side at the keep-out's centre must fail on ``M2.S.2`` alone.

On the flow's stock gcd block the deck found 121 markers (84 M1.S.2, 19 M1.S.4, 10 M1.S.5, 8 M3.S.2), and 1 after the routing changes of release 1.3 (specification, section Release 1.3). On release 1.3's first pass (run H1) it found 83 markers of M1.S.2, each a V1 pad hanging from a bar of a C-shaped output pin into its notch. With the notch strips of commit dc7f38b, gcd gives none and release 1.3 (run H2) none of the 17 rules on the whole layout.

``make check-kit-deck`` stands in for the windows that the sign-off leaves out. It cuts the GDS into the same 10 um windows, clips each flat with a 1 um halo, runs the kit's deck on every one of them, six at a time, and counts only markers whose centre lies in the window proper. Rules that the flow's stock gcd design breaks too are not counted. They are listed in ``signoff/decks/kit_stock_rules.txt``, which ``scripts/kit_stock_rules.sh`` writes from a stock build (GATE.S.1, LIG.S.4-5, M1.S.2, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2). A window that does not run, times out or gives a report that cannot be read fails the check. On gcd, cut into 4 um windows, the counted markers equal a whole-die run's rule for rule. ``make check-kit-deck-damaged`` adds one M5 box 48 nm wide at the keep-out's centre and must fail on M5.W.3 at that box, running the nine windows around it. Note these limits:

- A stock rule is not judged at all, and M1.S.2 among them is left to the own deck.
- A rule that reaches further than the halo is not judged faithfully near a window's edge. The latch-up rule ACTIVE.LUP.1 sizes by 30 um, and GATE.AUX.2 by more.
- Flat windows count every placed copy of a fault, so counts differ from the sign-off's hierarchical ones.

Both gaps of the sign-off's check stand in ``signoff/pending`` as tool rows.

Four-state and scan shift simulations), but only on netlists, so the bench's mutants of that term cannot be caught on the RTL.
- The four-state run cuts its second segment by one reset of three cycles at one place in a line. Requests still pending at a reset, output stalls during readback and writes in the first packet after a reset are left to the bench's ``reset`` and ``config`` runs, which start from known values.
- The wrap of the count at 2^24 in the RTL, which needs 16.7 million lines. The model's wrap is a unit test.

The project's own checks
------------------------

- ``model/test_model.py``: 16 hand-worked values from the specification. A copy of the model without the yaw rounding, and one with the vertical taps reversed, each failed it.
- ``model/gen_cases.py --check``: an edited hex digit in one expected-output file, and a deleted record file, each made it fail.
- ``scripts/check_floorplan.tcl``: ``make check-floorplan-damaged`` runs it on a copy with a line buffer moved into the keep-out and on a copy with a pin on the wrong edge, and passes only if both fail.
- The same script on the final database (``make check-final``) holds the specification's targets that the sign-off tool does not measure: utilization by the specification's formula (DR-08), the placed-cell count against the planned 50,000 within a fifth (DR-18), SLVT at most 28% of cells, no cell and no M1 to M5 shape of any net in the keep-out (signal wires read segment by segment and via by via from each net's wire, router patches judged on the GDS by ``make check-keepout-gds``), pins on their edges and on M4 or M5, the scan chains, and no signal wire above M7. ``make check-final-damaged`` runs it on a copy of the final database with an added signal wire across the keep-out on M3 that goes on up to M8, and passes only if both the keep-out and the layer items fail. An earlier version of the layer item stopped reading a wire at its first patch, and it had never run on a routed database.
- ``scripts/check_hold_margin.sh`` (``make check-hold-margin``) holds the finished design's hold slack at FF in ``func`` and ``shift``, from the finish stage's reports on the extracted parasitics, to the block's sign-off margin of 5 ps. It failed on the F2 build (+0.83 ps in both modes), and ``make check-hold-margin-damaged`` shows it failing on a copy of the figures 1 ps under the margin.
- ``scripts/check_abstract.py`` (``make check-abstract``) reads the abstract and fails on any pin or obstruction over the keep-out on the implant layers, M1 to M5 and V1 to V4, and on M6 or M7 without an obstruction there or with one that covers the whole box. It failed on the abstract of run F2 (13 layers) and passes on the abstract written from the F2 database by the current views stage. ``make check-abstract-damaged`` shows it failing on a copy with one M3 obstruction at the keep-out's centre.
- ``scripts/keepout_tracks.tcl`` (``make keepout-tracks``) counts what crosses above the keep-out for the integration notes. It failed on a database that could not be read, on the placed database (no routed signal wires) and on a routed copy with an M3 wire across the box. A truncated database made OpenROAD crash and hang in its stack-trace handler, which the script does not guard against.
- The same script with release 1.1's list of free tracks (``make check-keepout-tracks``) fails when anything of the block lies on an M6 or M7 track that release 1.1 leaves free over the keep-out (PWR-03). ``make check-keepout-tracks-damaged`` puts one signal wire on a listed M6 track across the box and passes only if the check fails on that track alone.
- ``scripts/hold_cells.tcl`` (``make check-hold-cells``) counts the hold buffers and delay cells of the final database and fails above half of release 1.1's 3,256, which the same script counted on release 1.1's final database of run F5. ``make check-hold-cells-damaged`` adds one unplaced hold buffer more than that limit and passes only if the check fails on the count. Both new checks were seen to fail on their damaged copies when they were added.
- The sign-off configuration has a fault for each damaged copy above (``[[fault]]``, the hold-cell and reserved-track faults among them), made by the same damage scripts (``scripts/damage_floorplan.tcl``, ``scripts/damage_gds.py``, ``scripts/scan_shift_damage.tcl``, ``scripts/damage_file.sh`` and two patches in ``tests/cases/faults/``). The four-state, scan and final-wire faults run at a release only, because each takes minutes.
- The flow's own stops: reading an SDC that names a missing port stopped with STA-0366, an SDC without the ``scan_out`` delays left 8 unconstrained endpoints and stopped placement, a sliver row beside a macro stopped the floorplan with PSM-0069, and a macro past the core stopped the macro legality check.

Layout checks
-------------

The sign-off's ``drc`` check runs the kit's deck on a sample of the die's 10 um windows (41 of 204) and fails on each rule that stock blocks do not break. Two kinds of fault pass it:

- A fault outside the sampled windows. Release 1.2's south pins were 48 nm wide on M5 and broke rule M5.W.3; only a draw with ``--seed 5`` puts a window on them.
- Spacing at short edges. On a layout made to break each rule (``tests/cases/short_edges.py``), the kit's deck reports none of the M1 to M3 spacing rules S.1 to S.5 and none of the tips on adjacent M5 and M7 tracks (S.3): its filters drop every M1 to M3 gap whose marker touches an edge of another length class, and it widens M5 and M7 shapes along the wires, where M4 and M6 are rightly widened across them.

``signoff/decks/short_edges.drc`` measures the second kind. It classes each pair of facing edges on M1 to M3 by length, as the design rule manual's Table 3.12.1 does (over 36 nm, 24 to 36 nm, under 24 nm), and measures the spacing each class pair asks. On M5 and M7 it widens each shape across its tracks by one pitch and measures 40 nm between tips on adjacent tracks. The rule for line ends on adjacent tracks with a parallel run (S.4) is not measured. The deck runs in the sign-off's ``drc`` check as an own deck (items ``own/short_edges/RULE``) and on the whole layout by ``make check-short-edges``, and ``scripts/drc_markers.py`` counts its markers by rule.

- ``make check-short-edges-cases`` (CI): the case layout must give exactly the 22 markers of ``tests/cases/short_edges.expected``, with none at the cases that sit at a rule or that another rule covers. A changed count in the expected list made it fail.
- ``make check-short-edges-damaged`` and the fault ``gds_short_edge_gap``: an M2 tip 22 nm from an M2 side at the keep-out's centre must fail on ``M2.S.2`` alone.

On the flow's stock gcd block the deck found 121 markers (84 M1.S.2, 19 M1.S.4, 10 M1.S.5, 8 M3.S.2), and 1 after the routing changes of release 1.3 (specification, section Release 1.3). On release 1.3 (run H1) it finds 83 markers of M1.S.2 and none of the other 16 rules. Each is a V1 pad that the router puts on the M2 track along the edge of the top or bottom bar of a C-shaped output pin (AND4x1, AND5x1 and OR5x1 in each Vt, and the clock gate's GCLK): the pad sticks 11 nm into the pin's notch and leaves a bar edge of 25 to 29 nm that faces the cell's own shape 18 nm away. They are listed in ``signoff/pending``.

Four-state and scan shift simulations
-------------------------------------

``make xcheck`` runs ``tb/mariner_trr_xcheck_tb.sv`` in Icarus with every register starting unknown and a behavioural stand-in for the kit's clock gate written under ``build/``. It checks that no control output is unknown from edge r + 3 on and that ``m_ref_tdata`` has no unknown bit while ``m_ref_tvalid`` is high (DR-15), and compares every output beat, pixel or readback, with the model. The first part sends the workload case's configuration, first ten lines and records after a four-cycle reset. All 1,792 beats of the seven output lines match, and the reset edges agree with the specification's table. The second part sends the ``readback`` case. Its first segment reads every readable register back in the first three gaps after power-up, LINE_COUNT in the first packet, then writes every writable register, writes an unknown address and asks for five readbacks in one gap. A reset of three cycles after beat 100 of its last line cuts it, and the second segment reads every register back again. Of its 2,080 expected beats, 1,905 are compared (1,873 pixel and 32 readback), and the 175 beats that the reset drops are the ones the specification allows to be lost. ``make xcheck-damaged`` shows the run failing on a copy without the zero-forcing of unwritten line buffers (768 beats of lines 0 to 2 carry unknown data), on a copy whose output slice has lost its reset, and on a copy whose line count has lost its reset, where the first LINE_COUNT readback is ``85xxxxxx``. The last damage is also the sign-off fault ``xcheck_line_count_without_reset``, which runs at a release.

``make scan-sim`` writes a netlist of the final database (of the placed one before the back-end stages existed), shifts a pseudo-random pattern through each of the eight chains at 10 ns with ``scan_en`` high, and checks every chain's length and polarity against the chain description that placement writes (in release 1.0, chains 0 to 4 of 640 flops, not inverted, chains 5 to 7 of 639, inverted, in release 1.1 five chains of 643, inverted, and three of 642, not inverted, and in release 1.2 chains 0 to 2 of 643, inverted, and chains 3 to 7 of 642, not inverted). It then unloads the configuration registers after a functional reset. The 216 flops that ``tests/cases/scan_reset_values.txt`` names (shadow and active copies of LINE_PITCH, the clamps and the zone offsets, the sticky and the active STATUS, and LINE_COUNT) are loaded with the complement of their reset values, the load is read back, ``rst_n`` is held low for eight cycles with ``scan_en`` low, and the chains are unloaded and compared with the specification's reset values. A table entry that matches no flop fails the run. The simulation takes about 11 minutes. ``make scan-sim-damaged`` shows it failing on a netlist with two scan inputs swapped, on a description with the wrong polarity, and on a netlist whose active copies' gate has lost the reset term of its enable (an AND with the inverted reset inserted before the gate's enable pin), where exactly the 48 flops of that group keep their loaded values. The check is functional, with zero delays and the kit's RVT models standing in for every flavour, so shift timing is left to the sign-off tool's ``shift`` mode.

Release 1.0
-----------

Release 1.0's bench figures come from ``signoff run signoff/mariner_trr.toml --only lock,design,bench,coverage,mutants`` at commit 4573613 (ZONES = 3).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 runs pass, 2.5 s of simulation together
   * - cycles per line, gapless
     - 272 (limit 272)
   * - cycles per line, paced
     - 284.38
   * - coverage
     - 100% of lines and 100% of branches, no exclusion
   * - mutants
     - 29 of 30 over all modules and 19 of 20 in control logic caught (bars 26 and 14), after the tests below

Four mutants survived earlier benches and each got a better test. Two kept the configuration's active copy loading outside the line start, which the ``config`` case now shows with a packet taken while the job of a one-beat line still runs. One stuck a bit of the trajectory read hold, which the ``history`` run now reaches by pacing its input. One held bit 7 of a horizontal tap-6 weight at zero, which no case reached because no kernel had an outer weight of 128 or more, and the ``history`` case now has a six-pixel step that gives such kernels. Two survivors are left, and both are equivalent by reasoning, not by proof:

- Bit 7 of the line buffer's beat index, inverted. That bit is used only on odd beats (read and write addresses, the last-beat test), and the inversion changes it only on even beats.
- Bit 7 of the trajectory fill counter's reset value. The first line after every reset starts a swath, which sets the counter to 1, so its reset value is never read.

Sign-off of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

The full sign-off of release 1.0's frozen design is run F3 (sign-off at commit c179562, on the block rebuilt from a clean clone), which ended SIGNOFF PASS with 29 checks passing. The bench passed all twelve runs on the RTL and on both netlists (gatesim, 24 of 24, from random starts and from all ones), coverage stayed at 100% of lines and branches, and mutants at 29 of 30 and 19 of 20. The final netlist was proved equal to the synthesized one with ``scan_en`` at 0. The ``rtl`` check matched every register of the RTL, with 622 of its 16,575 compare points resting on 20,000 random cycles rather than a proof. ``faults`` caught the five faults planted in the project's own checks that run outside a release (floorplan macro, floorplan pin, GDS keep-out, hold margin, abstract).

The first sign-off of that build (F3a) showed hold +4.67 ps at FF on ``rst_n``, under the 5 ps margin, where the flow's own report had +7.44 ps. The flow read the constraints before the parasitics, so its port budgets counted from another register than the sign-off's. The ECO stage and the finish stage's timing now read the parasitics first, and F3 ends at +7.36 ps by the sign-off in both modes.

The earlier runs F1 and F2 found four RTL registers that synthesis removes as constants (``readback_data[31]`` and ``yaw_sum[24]`` of the along-scan splat units), which the RTL no longer stores, and four outputs that the written netlist joined to their buffers' inputs, which the placement step now prevents by naming the nets.

The project's own checks of the F3 build all passed: ``make xcheck``, ``make scan-sim`` (on the final netlist, eight chains, 896 shift cycles at 10 ns), ``make check-final`` (utilization 53.31%, 56,013 cells, SLVT 7.78%, keep-out, pins, chains and layers), ``make check-keepout-gds``, ``make check-hold-margin`` (+7.36 ps in both modes), ``make check-abstract``, and the damaged copies of each, which failed as they must.

Release 1.1
-----------

Release 1.1 added LINE_COUNT at address 0x05. The model resets the count to 0xFFFFFF, steps it at every line start and answers 0x05 from it. Address 0x05 is known, and a write to it changes nothing. The testbench checks registers only through the model's readback beats, so it did not change and kept its twelve runs, and the new readbacks went into gaps of existing cases (section LINE_COUNT readbacks).

While release 1.1 was an ECO, these changes were patches in ``eco/`` that make applied to a copy of ``rtl/``, ``tb/``, ``model/`` and ``tests/cases/`` under ``build/``, and the testbench's one change in the copy was the folder it read the vectors from. The copy had its own targets for the bench, the vector check and the four-state run. Commit 0097705 applied the patches to the main line, where ``gen_cases.py --check`` matched all 18 vector files, and commit 94d3887 removed ``eco/`` with those targets. The results in this section are those of the copy, at the release.

The function checks of the ECO configuration on the copy gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 runs pass
   * - cycles per line, gapless and paced
     - 272 and 284.38, as in release 1.0
   * - coverage
     - 100% of lines (587) and 100% of branches (270), no exclusion
   * - mutants
     - 29 of 30 over all modules (one more proved equivalent) and 20 of 20 in control logic (one set aside by the command's rule), bars 26 and 14

The survivor is bit 7 of the line buffer's beat index, inverted, which release 1.0 also left and which is equivalent by reasoning (section Release 1.0). The mutant set aside is bit 7 of the trajectory fill counter's reset value, the other survivor of release 1.0. No drawn mutant fell on the count, its address decode or its answer.

We therefore tried the new readbacks on ten mutants of ``trr_config.sv`` made by hand in a scratch copy, each run through all twelve runs outside the sign-off command:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Failing runs
   * - count reset to 0
     - ``config``, ``swaths``, ``history``, ``traj_queue``, ``reset_stall``, ``reset_midline``
   * - 0x05 left out of the known addresses
     - ``config``, ``swaths``, ``traj_queue``, ``reset_stall``, ``reset_midline``
   * - count restarted at a swath start
     - ``config``, ``swaths``
   * - a write to 0x05 loads the count
     - ``config``
   * - readback of 0x05 returns 0
     - ``config``, ``swaths``, ``history``, ``traj_queue``, ``reset_stall``, ``reset_midline``
   * - readback of bits [7:0] only, or no carry into bit 8
     - ``history``
   * - BAD_ADDRESS set by readbacks only, or by writes only
     - ``config`` (before the gaps before lines 8 and 17 were added, none)
   * - count steps on ``line_start`` without ``advance_kernel``
     - none

The last one is equivalent by reasoning. The two differ only if the advance is low in phase 0, while ``line_start`` is high. ``line_start`` rises only at an advance edge, and the advance falls two edges after the FIFO reaches six entries or the ingress starves. The FIFO takes no beat from phase 269 to phase 1, and no line is being taken in phases 270 and 271, so neither can happen in time. A probe in the same scratch copy found no cycle with ``line_start`` high and the advance low in any of the twelve runs. The release 1.0 RTL run against the 1.1 vectors fails ``config``, ``swaths``, ``history``, ``traj_queue``, ``reset_stall`` and ``reset_midline`` and passes the six others.

The copy's own checks passed, and each failed on its damaged input. The vector check regenerated the 18 vector files from the patched model, compared them with the copy (CHECK PASS) and ran the model's 18 unit tests. One readback word of ``config.out`` changed from 0x85000007 to 0x85000008 made it fail, and so did a model without 0x05 among the known addresses (one unit test and three vector files). The step that made the copy stopped on a patch that did not apply exactly and left no copy behind, which we saw with an edited ``bench.patch``. The four-state run on the patched RTL passed (XCHECK PASS, 1,792 of 1,792 beats, control outputs known from edge 3) and failed on the patched RTL without the zero-forcing of unwritten line buffers and with an output slice that had lost its reset.

In run F5 the ECO configuration's gate-level simulation passed its 24 runs on the synthesis of the patched RTL and on the ECO's final netlist, ``equiv`` proved the final netlist equal to that synthesis and ``rtl`` compared it with the patched RTL. On the ECO database, the scan shift simulation shifted all eight chains of the 1.1 description (five of 643 flops, inverted, three of 642, true, 5,141 in all), the floorplan and scan check found the chains within one flop, and the hold margin, keep-out and abstract checks passed, each also failing on its damaged input. The ECO configuration's faults planted damage in copies of the ECO database for these checks.

Bench after release 1.2
-----------------------

After release 1.2 the testbench and the vectors were opened again to close three gaps that its verification notes listed (RV-15). The RTL, the constraints, the flow scripts and release 1.2's views did not change. Commit 09969b6 carries the improved checks. The twelve runs of ``tb/mariner_trr_tb.sv`` and the vector files that they read are unchanged, because the two gaps that a test can close lie in the project's own checks, and the third is a mutant that changes no output.

- The four-state run reads every register back after power-up and after a reset in mid-line, with the new ``readback`` case, and fails on a copy whose line count has lost its reset (section Four-state and scan shift simulations).
- The scan shift simulation unloads the configuration registers after a functional reset, so the reset term of the active copies' gate enable is now held by a test on the final database, and the test fails on a placed database without that term.
- Mutants 109 and 110 are equivalent by the reasoning below.

Mutant 110 inverts the enable of the along-scan kernel registers' clock gate (``along_next`` in ``trr_kernel_regs``). Those registers take the kernel queue's read word for the next zone. The queue is read in phase zone_start(z) - 2 for the zones after zone 0, and in phase 241 for zone 0 of the next output line, one phase after the cross-scan kernel's read in phase 240. The gate opens in the advance cycle after each along-scan read (``capture_along``), and the fold reads the registers in phase zone_start(z) + 1, two advance cycles later, which for zone 0 is phase 1 of the next line. With the enable inverted, the registers load at every edge except the capture edge. The queue's wrapper holds its last read word until the next read (specification, section Memories), so the registers take the captured word one edge late, at the next edge whether the block stalls or not, and until then hold the word before it, which for zone 0 is the cross-scan kernel. No read falls between a capture and its fold, and a line starts at the earliest 272 advance cycles after the one before (specification, section Line sequencer), so every fold takes the same word as in the RTL. After a reset the registers can differ until the first capture, but the folds before it belong to line 0 of a swath, and lines 0 to 2 of a swath give no output. The egress takes only result and readback beats, so no output changes in any cycle, valid or not. The sign-off command replaces a mutant that it proves changes no output, but its proof of this one stays undecided within its time limit, and the argument above needs the 272 cycles of a line.

Mutant 109 holds ``~write_enable`` at 1 in ``read_done`` of the trajectory SRAM's wrapper (``trr_sram_traj``). ``read_done`` marks the cycle after a read, in which the wrapper passes the macro's output and loads its held copy. With the mutant it also marks the cycle after the job's write of its record in phase 0, so in phase 1 the wrapper passes the macro's output of the write cycle and the held copy takes it, where the RTL keeps the last word read. The broadcast takes the wrapper's output only from phase 2 on, and the read of phase 1, which comes before it in every case, sets ``read_done`` again and renews both. A stall in phase 1 delays that read, and the broadcast with it. So the broadcast never takes the changed word, and no output changes.

In a probe run for these notes, a trace of every output port in every cycle of the twelve runs, from the bench's own stimulus in Verilator, was the same for the RTL and for each of the two mutants. The probe is not one of the project's checks and is not kept. The command's verdict on 109 is not stable. It may set aside, without proof, a mutant whose only change is a read that no output uses, and it warns that this analysis may not finish on a large design. In runs G4 and G5 it set 109 aside and drew another mutant (111), which the bench caught, so 19 of 20 control mutants were caught, as in release 1.2's sign-off (run G1), whose per-mutant verdicts were not kept. In three other runs, on the bench before these changes (commit 578ecee), in CI at commit 09969b6 and in run G3's sign-off at commit 2980bd3, each beside other jobs on the machine, 109 stayed a survivor and the figure was 18 of 20, still above the bar of 14.

Run G4 is ``signoff run signoff/mariner_trr.toml -j 4 --only lock,design,bench,gatesim,coverage,mutants`` with an output folder of its own, in a clean clone of commit 09969b6 beside the project's lock, on copies of run G3's synthesized netlist and final database. All six checks passed (SIGNOFF PARTIAL, as ``--only`` gives) in 346 s. On the same final database the new scan shift simulation printed ``SCAN SHIFT PASS 8 chains, 899 shift cycles at 10 ns, 216 flops at their reset value after a functional reset`` in 620 s, and ``make scan-sim-damaged`` on G3's placed database caught all three damages. Run G5, ``signoff run --release`` at commit 09969b6 on a copy of G3's flow folder, ended SIGNOFF PASS with 13 of 13 faults caught, the new ``xcheck_line_count_without_reset`` (``printed 'm_ref_tdata 85xxxxxx'``) and both scan faults on the new simulation among them.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (commit 578ecee, RTL)
     - After (commit 09969b6, run G4)
   * - bench
     - 12 runs pass
     - 12 runs pass
   * - gatesim
     - 24 of 24 (run G1)
     - 24 of 24 on G3's synthesized and final netlists, from three random starts and from all ones
   * - coverage
     - 100% of 584 lines and 263 branches
     - 100% of 584 lines and 263 branches
   * - mutants
     - 29 of 30 and 18 of 20 caught (survivors 7, 109 and 110)
     - 29 of 30 and 19 of 20 caught (survivors 7 and 110, 109 set aside)
   * - four-state run
     - workload, 1,792 pixel beats, no register read back
     - workload and ``readback``, 3,697 beats of which 32 readback, three damaged copies caught
   * - scan shift simulation
     - eight chains shifted, two damaged copies caught
     - eight chains shifted and 216 flops unloaded after a reset, three damaged copies caught

Not run
-------

- The five slow faults (four-state run, scan shift, final wire) outside a release. The release run covers them.
- A judged run of the kit's deck on every window. ``make check-kit-deck`` runs it on all 204 windows (run H2) but counts 13 rules that the gcd design, with no grid above M6, does not give for its stock list, so it fails, and the sign-off judges its 41 windows only.
- LVS with device extraction (no ASAP7 deck) and antenna rules (none in the kit).
- Timing with SRAM views at SS and FF (the kit has typical only), so every timing figure is an estimate.
- ``make signoff`` of commit 09969b6 or later as one command. Its checks ran on run G3's build in runs G4 and G5, but not inside one ``make signoff``.
