Mariner-TRR specification
=========================

Mariner-TRR renders the reference image that one 512-pixel sensor tap sees through a 256-stage TDI sensor while the stage follows a measured trajectory. The rendered 12-bit reference enters on the west as a stream of lines, is smeared by a separable 7 x 7 kernel and leaves on the east. The kernel of every line is built from the last 256 interferometer records, which arrive from the north, one per sensor line.

The block is one flat ASAP7 level, ``mariner_trr``, on one clock, ``clk``, at 1.125 GHz (888 ps), closed at SS, 0.63 V, 100 C. It holds eight SRAM macros. The number of column zones is the parameter ``ZONES`` (2 to 8), set to 3 because that brings the placed block nearest to 50,000 cells (50,915 placed cells in run P7). The reference model in ``model/`` follows this document at every rounding, and the testbench compares the RTL with it beat for beat.

This document describes release 1.3, release 1.2 laid out again with south pins and routing that keep the kit's rules (section Release 1.3). Releases 1.3 and 1.2 have the function of release 1.1. Releases are named by commit. Release 1.2 is commit 2980bd3, a new implementation of release 1.1 from synthesis that uses less power and area (section Release 1.2). Release 1.1 is commit a4ca591 and added the LINE_COUNT register to release 1.0 (commit 51ed9f6), which has the same function without it (section Release 1.1).

Throughout this document, ``floor`` rounds towards minus infinity, ``>>>`` is an arithmetic shift, and ``signed24(x)`` takes the 24-bit value ``x mod 2^24`` as a two's complement number.

Normal operation
----------------

A swath starts with a configuration packet on the reference input. Then the renderer sends lines of 512 pixels, and the trajectory source sends one record for each line. We number the lines of a swath from 0, and call that number the swath's line number. While input line n streams in, output line n - 3 leaves on the east, so the first three input lines of a swath give no output. The swath ends with three more lines, each a copy of its last line, and three more records, so that a swath of N lines gives exactly N output lines. Lines before line 0 are taken as copies of line 0, and the three closing copies give the bottom edge the same replication.

With neighbours that never leave a gap inside a line, the block takes one line every 272 cycles. This rate is set by kernel synthesis and does not depend on ``ZONES``. A configuration packet of up to 14 commands between two lines costs no cycle, and each further command costs one, because the ingress takes one command a cycle.

Streams and formats
-------------------

Reference input and output
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both reference streams are AXI4-Stream with 32-bit data, two pixels a beat. A packet is the beats up to and including the beat with TLAST set. The first beat of a packet decides its kind: with ``s_ref_tuser`` = 1 it is a configuration packet, otherwise a pixel packet, and ``s_ref_tuser`` on later beats is ignored.

.. list-table:: Pixel beat
   :header-rows: 1

   * - Bits
     - Content
   * - [11:0]
     - pixel 2b of the line (beat b)
   * - [15:12]
     - ignored on input, 0 on output
   * - [27:16]
     - pixel 2b + 1
   * - [31:28]
     - ignored on input, 0 on output

A pixel packet is one line. A line has 256 beats and ends with TLAST. A short line, whose TLAST comes before beat 255, is padded with its last pixel (pixel 2b + 1 of its TLAST beat). The beats of a long line after beat 255 are dropped up to and including its TLAST. Both set a sticky status bit.

An output line has exactly 256 pixel beats with ``m_ref_tuser`` = 0 and TLAST on beat 255.

Trajectory record
~~~~~~~~~~~~~~~~~

``traj_data`` carries one record per transfer (``traj_valid`` and ``traj_ready``).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Unit
   * - [23:0]
     - along-scan position A
     - 1/256 pixel, modulo 2^24
   * - [47:24]
     - cross-scan position C
     - 1/256 pixel, modulo 2^24
   * - [63:48]
     - yaw Y, two's complement
     - 2^-16 rad

Records are paired with lines in order: the k-th record accepted after reset belongs to the k-th line rendered after reset, across swaths. A line starts only once its record has arrived. Pixel packets that the block drops after a reset (below) take no record. LINE_COUNT reads back the place of a line's record in this order, counted from 0.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

Every beat of a configuration packet is one command. Bit 31 selects a readback request (1) or a write (0), bits [30:24] give the register address and bits [23:0] the write data. Commands take effect in stream order. Configuration packets come only between lines.

Writes go to the shadow copy of a register. At the start of every line, each shadow copy is moved to the active copy, so a packet placed between lines n - 1 and n applies from line n on, whatever the timing of the trajectory.

A readback request placed between input lines n - 1 and n is answered between output lines n - 4 and n - 3 (where these exist) with one beat, which carries both ``m_ref_tuser`` and ``m_ref_tlast``. Its bits [31:24] repeat the request's bits [31:24], and bits [23:0] hold the active value of the register for line n, zero-extended. For LINE_COUNT, n counts the lines since the last reset, across swaths, so a request placed between lines n - 1 and n returns n, and a request in the first configuration packet after reset returns the word 0x85000000. At most four requests are answered per gap. A fifth and later request in the same gap is dropped and sets READBACK_OVERFLOW. A request whose line n never starts (because a reset comes first) is never answered.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - CONTROL
     - [0]
     - 0
     - SWATH_START: writing 1 makes the next line line 0 of a new swath, and writing 0 has no effect. Reads as 0.
   * - 0x01
     - STATUS
     - [3:0]
     - 0
     - Sticky status, cleared by writing 1 to a bit.
   * - 0x02
     - LINE_PITCH
     - [23:0]
     - 0x000100
     - Stage advance per line, 1/256 pixel, modulo 2^24.
   * - 0x03
     - ALONG_CLAMP
     - [9:0]
     - 768
     - Deviation limit of the along-scan units, 1/256 pixel.
   * - 0x04
     - CROSS_CLAMP
     - [9:0]
     - 768
     - Deviation limit of the cross-scan unit, 1/256 pixel.
   * - 0x05
     - LINE_COUNT
     - [23:0]
     - 0xFFFFFF, never read
     - Read only. Its active value for line n is the number of lines started since the last reset before line n, modulo 2^24, which is the index of the trajectory record that line n takes. It runs on across swaths. Release 1.0 (commit 51ed9f6) does not have it.
   * - 0x08 + z
     - ZONE_OFFSET z
     - [15:0]
     - 0
     - Column offset of zone z from the yaw axis, signed, in pixels. Exists for z < ZONES.

Bits beyond a register's width are ignored on writes and read as 0, and the data bits of a readback request are ignored. A write to LINE_COUNT is ignored and sets no status bit. Address 0x05 is a known address from release 1.1 on, so a readback of it does not set BAD_ADDRESS either. A write or a readback of any other address sets BAD_ADDRESS, and such a readback returns 0. In release 1.0 this holds for 0x05 as well. A readback request that is dropped for overflow still sets BAD_ADDRESS if its address is unknown.

.. list-table:: STATUS bits
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - SHORT_LINE
     - a line ends before beat 255
   * - 1
     - LONG_LINE
     - a line has more than 256 beats
   * - 2
     - BAD_ADDRESS
     - a command names an unknown address
   * - 3
     - READBACK_OVERFLOW
     - a readback request is dropped

The sticky bits are kept in a live register, and their active copy is a snapshot taken at every line start, like every other register. So a readback of STATUS for line n reports every event of the lines before n and of the commands before line n, after the clears among those commands. A line's own SHORT_LINE and LONG_LINE events show from the next line on.

Kernel synthesis
----------------

For line n, kernel synthesis builds one along-scan kernel for each zone and one cross-scan kernel. Each kernel has seven 9-bit weights w[0] to w[6]. Weight k applies to line m + k - 3 in the vertical pass and to column c + k - 3 in the horizontal pass, so a positive deviation moves weight to later lines and to higher columns.

Stages
~~~~~~

The sensor has 256 stages. For stage s = 0 to 255, record n - s is the record of line n - s of the same swath. A stage whose line lies before line 0 of the swath has no record yet, and it is taken as the on-path record of line n: along-scan position on the constant-velocity path, cross-scan position C(n) and yaw Y(n). The position on the path is

    ``Apath(n, s) = (A(n) - s * LINE_PITCH) mod 2^24``

Deviation
~~~~~~~~~

For stage s the along-scan unit of zone z takes

    ``dev = signed24(A(n-s) - Apath(n, s))`` (0 for an on-path record)

    ``yaw = floor((Y(n-s) * ZONE_OFFSET z + 128) / 256)``

    ``d = dev + yaw``

The yaw product of a 16-bit yaw and a 16-bit offset is in 2^-16 pixel, so the shift by 8 with rounding half up brings it to 1/256 pixel. A yaw code of 1 in a zone 192 columns off the axis moves the kernel by 0.75/256 pixel. The sum is formed at full width (25 bits), without a wrap, and only then clamped.

The cross-scan unit takes ``d = signed24(C(n-s) - C(n))``, 0 for an on-path record, and has no yaw term.

Clamp and split
~~~~~~~~~~~~~~~

Each unit clamps d to ``[-L, +L]``, where L is the smaller of its clamp register and 768, the span of the kernel. The clamped deviation is split into two weights on adjacent bins:

    ``b = floor(d / 256)``, ``f = d - 256 * b`` (0 to 255)

    bin b + 3 gets 256 - f, and bin b + 4 gets f

At d = +768 the second weight is 0 and falls on bin 7, which does not exist, so it is dropped. Every stage thus adds exactly 256 to the bins.

Normalization
~~~~~~~~~~~~~

Each bin accumulates 256 stages into a 17-bit sum ``acc[k]`` (at most 65536). The weight is

    ``w[k] = floor((acc[k] + 128) / 256)``

a 9-bit value from 0 to 256. The weights of a kernel sum to between 253 and 259, because every bin is rounded on its own, so the gain of a kernel is not exactly one. A flat field of value p comes out between about 0.975 p and 1.025 p after both passes, and tests must not expect it unchanged.

Zones
~~~~~

Zone z covers the beats from ``floor(z * 256 / ZONES)`` up to the start of the next zone, and a column c belongs to the zone of beat ``floor(c / 2)``.

.. list-table:: First beat of each zone
   :header-rows: 1

   * - ZONES
     - Zone starts (beats)
   * - 2
     - 0, 128
   * - 3
     - 0, 85, 170
   * - 4
     - 0, 64, 128, 192
   * - 5
     - 0, 51, 102, 153, 204
   * - 6
     - 0, 42, 85, 128, 170, 213
   * - 7
     - 0, 36, 73, 109, 146, 182, 219
   * - 8
     - 0, 32, 64, 96, 128, 160, 192, 224

Pixel passes
------------

Let ``P(l, c)`` be pixel c of input line l of the swath, with ``P(l, c) = P(0, c)`` for l < 0, and let the kernels of line m be ``V_z(m)`` (along-scan, zone z) and ``H(m)`` (cross-scan).

Vertical pass
~~~~~~~~~~~~~

    ``v(m, c) = floor((sum over k of V_z(m)[k] * P(m + k - 3, c) + 64) / 128)``

with z the zone of column c. The result is 14 bits in 13.1 format (0 to 8286). A 12.2 format would wrap when the weights sum to 259.

Horizontal pass
~~~~~~~~~~~~~~~

    ``out(m, c) = min(4095, floor((sum over k of H(m)[k] * v(m, c') + 256) / 512))``, ``c' = min(max(c + k - 3, 0), 511)``

so columns -3 to -1 take column 0 and columns 512 to 514 take column 511. The result saturates at 4095 and cannot be negative.

Output stream
-------------

The output stream is defined by the order of line starts. When line n of a swath starts, the block first sends the readback beats requested in the gap before line n, in request order, and then output line n - 3 if n is 3 or more. Which cycle a beat leaves in is free, and stalls on either side move no beat in this order.

Swaths and reset
----------------

Swath start
~~~~~~~~~~~

A swath starts at the line after a write of SWATH_START, and at the first line after reset. At that line the swath's line number restarts at 0, the records of the earlier swath are no longer used (stages before line 0 read as on-path), the line history of the vertical pass is cleared (lines before line 0 are copies of line 0), and the first three lines give no output. Configuration and status carry over, and LINE_COUNT runs on, because SWATH_START does not restart it. A second swath therefore needs no reset: after the three closing copies of the first swath, the renderer sends a configuration packet with SWATH_START set and then the new lines.

Reset of the block
~~~~~~~~~~~~~~~~~~

``rst_n`` is synchronous and active low. A reset of this block alone, in any cycle, does the following:

- Every register takes its reset value, the sticky status clears, pending readback requests are lost, and no record or line is held.
- From the edge after ``rst_n`` is sampled low until the reset has reached every control register, ``s_ref_tready``, ``traj_ready`` and ``m_ref_tvalid`` are low. Every transfer that completes before the reset has reached every control register is dropped, and beats that were in flight are lost. An output beat that completes before ``m_ref_tvalid`` falls is a correct beat of the stream before the reset.
- The first beat accepted after reset starts a packet. Pixel packets are dropped until a configuration packet has been accepted whole, so a reset in mid-line drops the rest of that line and the lines after it. Dropped packets are not lines, so they take no record, set no status bit and do not count in LINE_COUNT.
- The line after that configuration packet is line 0 of a new swath, its LINE_COUNT is 0, and the first record accepted after reset is its record.

This is the contract with the neighbours. After a reset of the block alone, once the readies return, the renderer must start a new packet, because the rest of a packet cut by the reset is taken as a packet of its own, of the kind that its first beat's TUSER gives. It must send a configuration packet before the lines that it wants rendered, because the configuration is back at its reset values. The trajectory source must offer the record of the first line after that packet, because the first record accepted after the reset is taken as that line's. Neither stream carries a line number, so the block cannot check this. System software can check it by comparing LINE_COUNT with the trajectory source's own count of records.

The reset values of the active configuration copies reach no port, because every use of them follows a line start that reloads them from the shadow copies, and every readback is answered after that line start. Only a scan unload after the reset shows them.

Implementation
--------------

Line schedule
~~~~~~~~~~~~~

A line starts when its record is in the holding register at the north pins, the previous line's kernel job has ended and the input skid holds the stall reserve of the line (below). At that point kernel job n starts and the configuration shadow moves to active. Job n takes exactly 272 cycles of advance: one write of record n, 256 reads (stage s at address (n - s) mod 256), and 15 cycles in which the splat pipeline drains and the bins are normalized. The ZONES + 1 writes of the kernel queue overlap the next job. The pixel path needs 256 beats plus 2 flush beats for the right edge of the horizontal pass, so it waits for kernel synthesis, and a line takes 272 cycles.

Global stall
~~~~~~~~~~~~

One registered advance enable freezes every pipeline register. Its loads are clock gate enables and SRAM enables, not flop enables. The stall status bits are registers that sample the state of the ingress and the egress in cycle t, and the advance copies are registered from those bits one edge later. The state of cycle t therefore decides the advance of cycle t + 2, while cycles t and t + 1 may still advance on earlier decisions, so both conditions are predictive.

The advance is copied once per region (ingress and line buffers, vertical lanes, horizontal lanes, egress, kernel engine, kernel queue and registers, line sequencer). Each copy is computed from the same registered status bits and is kept apart through synthesis. Every copy is forced high while the reset is in the pipeline and in the first cycle after it, because gated control registers need clock edges to take their reset, and the status bits may still hold values from before the reset.

Ingress
~~~~~~~

We count the beats held by the ingress as ``held``: the skid entries plus the beat in the port register. A beat in the port register is in the skid one edge later, so every beat counted in cycle t can be taken by cycle t + 1. Beats that arrive in cycle t or later are not counted, because the renderer may leave those cycles idle.

A line takes one skid beat in each advance cycle from its phase 0 until the beat that ends it (TLAST, or beat 255 of a long line). Inside that span the advance of cycle t + 2 needs three beats in hand in cycle t, one each for cycles t, t + 1 and t + 2. So the ingress reports:

- starved, when a line is being taken, ``held`` is 2 or less, and the beat that ends the line is neither in the skid nor in the port register.
- line ready, when no line is being taken, the skid head is a pixel beat, and ``held`` is 3 or more or the beat that ends the line is held.

A line starts only when the ingress reports line ready. Between lines nothing takes a beat of the next line, so the reserve only grows while the sequencer waits for the kernel job or the record. A configuration packet that is only partly taken leaves a configuration beat at the skid head, or an empty skid, so no line starts before the whole packet has been taken. Commands pass one register on their way to the configuration and take effect at least one edge before ``line_start`` can rise. After a short line, the configuration packet that follows it can be taken while the padding of that line still runs, and its writes reach only the shadow copies.

``s_ref_tready`` is registered. In cycle t it is computed for cycle t + 1 as ``held`` of cycle t + 1 being below 8, from the skid count after this cycle's push and pop and from this cycle's transfer. ``held`` thus never exceeds the skid depth of 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Skid depth
     - 8 entries
   * - Reserve, for the stall and for a line start
     - 3 beats, or the beat that ends the line
   * - ``held`` inside a line with a gapless renderer
     - 7
   * - Idle renderer cycles inside a line without a stall
     - 4

With a gapless renderer the skid fills to 8 while the kernel job finishes (phases 256 to 271) and settles at a ``held`` of 7 after the first pop of the next line, one below the depth because the ready is registered. A skid of 3 would settle at the reserve and halve the rate. With 8 entries the first four idle cycles inside a line lower ``held`` to 3 without a stall. The fifth starts a stall of three cycles, after which ``held`` is 5 again, so the next two idle cycles of that line are free. Because the freeze also holds kernel synthesis, lines with k idle cycles each, k > 4, take at most 272 + k - 2 cycles a line on average. With k above 16 one line can take up to k - 16 cycles more, because idle cycles among the first beats of the next line also hold back its start. The 272-cycle rate is measured with gapless neighbours, and the paced run records its own figure.

Egress
~~~~~~

The output FIFO has 8 entries and is written in advance cycles only, at most once a cycle, by the pixel path or by a readback beat. Readback beats are read from the active copies in phases 1 to 4 and written in phases 2 to 5. The first result beat of a line comes in phase 13 (the pixel path's fixed latency), so the two never meet. Reads of the FIFO are not counted on, because ``m_ref_tready`` can stay low. With ``count`` entries in cycle t, writes can land at the edges that end cycles t, t + 1 and t + 2, so the egress reports full when the FIFO holds 6 or more entries. With a comparator that never drops ``m_ref_tready``, 256 beats leave every 272 cycles and the FIFO never fills.

``m_ref_tready`` selects between two precomputed next values of the output slice, the read pointer, the FIFO count and ``m_ref_tvalid``. Its path is one mux level into about 40 flops, with 511 ps for it.

Line sequencer
~~~~~~~~~~~~~~

The sequencer counts advance cycles from phase 0 and rests at phase 271. At the edge that ends phase 271 it raises ``line_start`` when the ingress reports line ready and the record is present, so consecutive lines start exactly 272 advance cycles apart when nothing waits. ``line_start`` changes only at advance edges, so it is high in exactly one advance cycle. ``swath_start`` rises with it for the first line after reset and when SWATH_START was written since the previous line start.

Configuration unit
~~~~~~~~~~~~~~~~~~

The configuration registers load only on a command, at a line start or for a readback answer, so they are clock gated. With ZONES = 3 the unit has eleven ``trr_clock_gate`` groups, and the command word that the ingress passes to it has one more. These twelve groups hold 303 flops.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Gate enable
   * - Shadow copies of LINE_PITCH, ALONG_CLAMP and CROSS_CLAMP
     - 44
     - a write, or the reset
   * - Shadow copy of ZONE_OFFSET z, one group for each zone
     - 16
     - a write to ZONE_OFFSET z, or the reset
   * - Active copies of LINE_PITCH, the clamps and STATUS
     - 48
     - the line start in an advance cycle, or the reset
   * - Active copy of ZONE_OFFSET z, one group for each zone
     - 16
     - the line start in an advance cycle, or the reset
   * - LINE_COUNT
     - 24
     - the line start in an advance cycle, or the reset
   * - Readback request addresses (four)
     - 28
     - a request taken into a queue that is not full
   * - Readback answer word
     - 31
     - the egress advance while requests are answered
   * - Command word, in the ingress
     - 32
     - a configuration beat leaving the skid

A group whose registers have a reset also takes the reset in its enable, because a synchronous reset acts only at an edge of the gated clock. The unit's other flops, among them the live STATUS register and the readback queue's count, stay on ungated leaves.

The active copies load at the edge that ends the advance cycle in which ``line_start`` is high, so phase 0 of a line still runs on the previous values, and the readbacks of the gap before the line are read from phase 1 on. Their reset value never reaches a port, because every use follows a line start that reloads them. Their gate keeps the reset term all the same, so the state after reset is the one that section Reset of the block gives.

LINE_COUNT is one 24-bit count with an incrementer. It steps at the edge where the active copies load, and it needs no shadow copy because nothing writes it. Its reset value of 0xFFFFFF is never read, because every readback is read after a line start has stepped the count. A reset value of 0 would read as 1 for line 0. The count adds no port, no memory and no path between units.

Reset distribution
~~~~~~~~~~~~~~~~~~

``rst_n`` is sampled by two pin registers at the south edge. One feeds a replicated two-stage pipeline that reaches the control registers (valid bits, sequencers, counters, configuration). The other, together with the first stage, holds ``reset_ready``, from which the port readies and ``m_ref_tvalid`` are cleared, one cycle before the logic behind them. Datapath registers have no reset.

We number the edges from the first rising edge that samples ``rst_n`` low (edge 0). Edge r is the first one that samples it high again, so a one-cycle pulse has r = 1.

.. list-table::
   :header-rows: 1

   * - Register or port
     - State
   * - ``rst_n`` pin registers
     - low after edges 0 to r - 1
   * - ``reset_ready``
     - high after edges 0 to r
   * - First stage
     - high after edges 1 to r
   * - Region copies (second stage)
     - high after edges 2 to r + 1
   * - Control registers
     - take their reset values at edges 3 to r + 2
   * - Advance copies
     - forced high after edges 1 to r + 2
   * - ``s_ref_tready``
     - low after edges 1 to r + 1, computed again from edge r + 2
   * - ``traj_ready``
     - low after edges 1 to r + 1, computed again from edge r + 2. After a one-cycle pulse it is low after edge 3 as well if the holding register still holds a record then, that is, a record held at the pulse or taken at edge 0 or 1 that no line start has emptied at edge 3 or before. The first record is then taken at edge 5 at the earliest
   * - ``m_ref_tvalid``
     - low after edge 1 until a new output beat is ready

No transfer on the reference input completes at edges 2 to r + 2. A beat taken at edge 1 or earlier that has not left the ingress by edge 3 is dropped there, and so is whatever it already passed on. The first transfer that is kept completes at edge r + 3. An output beat that completes at edge 1 or earlier is a beat of the stream before the reset, and a beat still in the output slice after edge 1 is lost.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Word
   * - Trajectory buffer
     - ``fakeram_256x64``, single port
     - 1
     - one record
   * - Kernel queue
     - ``fakeregfile_64x64``, two port
     - 1
     - one kernel, seven 9-bit weights in [62:0]
   * - Line buffers LB0 to LB5
     - ``fakeregfile_128x64``, two port
     - 6
     - four pixels of 12 bits in [47:0]

Each macro sits behind a wrapper. In the cycle after a read the wrapper output is the macro output itself. A holding register loads it on the next edge, whatever the advance enable, and drives the wrapper output in every later cycle until the next read. The consumer is therefore one edge after the read and cannot be overtaken by a second read while it is frozen. The macros have typical timing views only, so every timing figure that rests on them is an estimate.

Line n goes into the buffer that held line n - 6. Word a is read at beat 2a and written after beat 2a + 1, so a read and a write never meet on one address in one cycle. Tap j of the vertical lane always takes buffer j (tap 6 takes the input), and the kernel is rotated once per line instead of the data. The data of a buffer not written since the swath started is forced to zero before its multiplier, and the weights of the lines before line 0 are folded onto the tap of line 0, so no output depends on memory contents from before the swath and four-state simulation shows no unknown value.

The kernel queue holds seven line slots of ZONES + 1 words. Kernel n goes into slot n mod 7, where n counts the lines since reset, at address slot x (ZONES + 1) + unit, with unit 0 the cross-scan kernel and unit 1 + z the along-scan kernel of zone z. Its words are written within 40 cycles after job n ends and read while input line n + 3 streams in, so at most four slots are live.

A record not written since the swath started reads as the on-path record of the current line, tracked by a fill counter, so no output depends on the trajectory buffer's contents from before the swath either.

Floorplan
---------

The block is placed from the data flow. Pixels enter on the west, pass the line buffers and the vertical lanes, cross the keep-out and leave through the horizontal lanes and the egress on the east. Records enter on the north, east of the keep-out, and the kernels reach the lanes from the kernel queue.

.. list-table:: Main sizes (fixed at RTL freeze)
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Die
     - 163.1 x 116.5 um
     - 1.4:1, the smallest outline on which the routed cell area of run F1 (7,293.1 um2) fills at most 54% of the free core (13,583.2 um2 free, 53.7%); the first estimate was 163 x 116 um from the synthesized area
   * - Core margin
     - 2.16 um
     - eight rows of 0.27 um, room for the pins to escape
   * - Keep-out
     - x 55.24 to 75.24, y 54.075 to 74.075 um
     - 20 x 20 um centred at 40% of the width and 55% of the height
   * - Line buffer pitch
     - 18.4 um
     - 8.36 um macro, two 2 um halos and 6 um of rows
   * - Line buffer columns
     - x 2.16, 20.56 and 38.96 um
     - three on the south edge (LB0 to LB2) and three on the north edge (LB3 to LB5), orientation MY
   * - East macros
     - x 77.24 um
     - the trajectory SRAM on the north edge and the kernel queue below it, each halo on the keep-out's edge

The outline is one of the specification's limits from RTL freeze on: the sign-off holds the die area between 19,000 and 19,002.5 um2.

The keep-out is a hard placement blockage with its rows removed, and an obstruction on M1 to M5, so no cell, rail, strap or via of those layers lies in it. Wires on M6 and M7 may cross it.

Each channel between two line buffers holds 6 um of rows. A line buffer needs about 112 flops of capture, write data and address beside its pins, and its 64 inputs need hold buffers for the macro's 50 ps hold (DR-07). The pins of every line buffer face east, towards the vertical lanes between the two rows.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Place
   * - West
     - ``s_ref_*``
     - within 15 um of mid-height
   * - East
     - ``m_ref_*``
     - within 15 um of mid-height
   * - North
     - ``traj_*``
     - east of the trajectory SRAM
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk`` at the middle, the others within 14 um of it

Signal pins are on M4 (horizontal) and M5 (vertical), each one routing track wide (24 nm) and on a track, because the kit bars an M4 or M5 width that is an even multiple of the minimum or spans two tracks (rules M4.W.3, M4.W.4, M5.W.3 and M5.W.4). Signals route on M1 to M7.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, straps on M5 (5.4 um pitch), M6 (5.4 um) and M7 (10.8 um), and an M8 and M9 mesh at 21.6 um, whose M9 straps are the block's supply pins. The macros join the grid from their M4 pins through M5. The static drop limit is 2.5% per rail, with 2.5 mW for each two-port macro and 3 mW for the trajectory SRAM. The kit's macro Liberty charges about 3 mW a clock pin on its own, so sign-off is given run-time copies of the three macros' Liberty without internal power, and the stated powers come from the configuration alone (DR-17).

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area of the routed database, without fill, decap and taps, over the core less the macros with their 2 um halos and the keep-out. It must be 54%. Scan, repair, clock and hold buffers add 10 to 25% to the synthesized area, so the outline is sized at RTL freeze from the routed cell area of the first full pass, not from synthesis (DR-08). The placed design of the first runs is at about 50% (49.8% in run P8) before the clock tree and hold repair.

Clocking and scan
-----------------

One clock tree is built from ``clk`` at the middle of the south edge. Register groups of 16 to 64 flops are gated by ``trr_clock_gate``, which wraps the ICG cell, with ``scan_en`` as test enable. Pipeline groups take the regional advance copy as enable, and the configuration groups take their load condition (section Configuration unit). Flops and the clock tree use LVT. SLVT is kept under 28% of cells, and RVT serves hold buffers and delay cells.

The tree has BUFx6f roots, BUFx4 leaves, buffers from BUFx4 to BUFx8 and no dummy loads. The tree builder gives each gated group a tree of its own whose first levels take the root buffer, so the root buffer sets most of the tree's power. On one placement these settings kept release 1.1's estimated worst clock-pin slew and range of arrival at two thirds of its clock power (run C2).

The SRAM clock pins hang on the register tree, so the macros are clocked with the flops that feed them. Left to itself the tree builder gives the macros a tree of their own, clocked well ahead of the flops. The SRAM clock pins are therefore taken off the clock net while the tree is built, and each macro then gets a BUFx12 of its own beside its pin edge, fed from the net above the leaf of the nearest ungated flop.

Synthesis maps every flop to a cell with a scan twin, and placement swaps them to SDFH and stitches eight chains from ``scan_in[i]`` to ``scan_out[i]``, balanced within one flop. The order follows the clock. The flops are grouped by clock net, so that every gated group is one group, and the ungated flops are split into clusters of at most 20 within 40 um. Starting at ``scan_in[0]``, the order goes from each group to the nearest one, and within a group from each flop to the nearest one. It is then cut into eight chains, and each chain runs whichever way brings its ends nearer to its pins. A scan link thus joins two flops on leaves of nearly equal arrival, and hold repair leaves most links alone. SDFH has only an inverted output, so the chains may invert, and the scan chain description records the polarity of every chain.

The two modes share the tree and the port budgets count from its mean arrival at the registers. In ``func`` the clock runs at 888 ps and ``scan_en`` is held low by case analysis. In ``shift`` the clock runs at 100 MHz (10 ns) and ``scan_en`` is timed as data under the 3 ns budget of every port, so its paths to the scan flops and to the clock gates' test enable are checked for shift and for the capture cycle between shifts, at SS and at FF.

Hold margin
~~~~~~~~~~~

The block signs off with at least 5 ps of hold slack at FF in both modes, on the extracted design. A flat timing run at the top sees hold 4 to 6 ps worse than the block alone (sign-off command help, section closing), and the SRAMs' hold requirements come from typical-only views.

Hold is repaired at three stages, each time with a margin on top of the constraints' 8 ps hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Margin
     - Cells
   * - Clock tree
     - placement estimate
     - 0 ps
     - RVT buffers and delay cells
   * - Global route
     - global-route estimate
     - 12 ps
     - RVT buffers and delay cells
   * - Routed ECO
     - extracted
     - 7 ps
     - RVT buffers

The clock tree stage repairs only real violations, and the margin is added at global route, because the drift was measured from that estimate. The 12 ps are the sign-off margin of 5 ps plus 6.4 ps, the loss of hold slack from the global-route estimate to the extracted design at the first percentile of endpoints in run F5, rounded up. Most of the repair is thus done before detailed routing, because a large repair on finished wiring stalls the router (runs E1 and E4). The routed ECO stage repairs only the endpoints left under 7 ps, which leaves 2 ps for the change in extraction after its own route.

The platform's dont-use list bars the kit's RVT delay cells (HB1xp67 to HB4xp67). The flow frees them for hold repair alone, because one HB4xp67 gives the delay of two or three BUFx2 (1,539 delay cells against 1,979 BUFx2 for the same endpoints in run C2).

Every timing session on the extracted design reads the parasitics before the constraints, as the sign-off does, because the port budgets count from the mean clock arrival that the constraints measure when they are read.

Release 1.1
-----------

Release 1.1 (commit a4ca591) added LINE_COUNT to release 1.0 and changed nothing else in the function. It was made as a functional ECO on the finished database of release 1.0. Its changes to the RTL, the model, the vectors and the testbench were patches applied to a copy, and a scripted stage placed the new cells into free sites of the released layout and routed the changed nets. It had its own sign-off configuration, which held the pins, outline and placement of release 1.0. The 24 new flops hung on a clock leaf of their own, and the chains grew to five of 643 flops and three of 642.

The main line has since taken those patches into its RTL, model and vectors, so LINE_COUNT is now built from synthesis like every other register. The ECO sources and stage remain at the release commits, and ``make signoff`` in a clean clone of a release commit rebuilds that release.

Release 1.2
-----------

Release 1.2 recovers power and area. Release 1.1 spends 17.53 mW of its own on the workload run at TT, beside the SRAMs (run F5), and the ASIC carries eight instances. Release 1.2 is a drop-in replacement for release 1.1 with new timing, power, scan and abstract views. It is a new implementation from synthesis, not an ECO.

It keeps release 1.1's function and register map, its ports, pin shapes, pin order and outline, its macros and their places, its clock, its modes and its port budgets. The sign-off holds the ports, the pins, the pin order, the outline and the macro places against release 1.1's die, rows, macros and pins, written from release 1.1's final database.

Release 1.1 leaves 260 of the 313 M6 tracks and 258 of the 313 M7 tracks over the keep-out free, and the top may route the process monitor's nets on them. The block's wires over the keep-out are routed anew in release 1.2, so every track that release 1.1 leaves free must stay free. The flow therefore puts obstructions on M6 and M7 over the keep-out while it routes, so that the block's signals go round the box on those layers as they already do on M1 to M5, and takes them out after routing, so that the abstract shows the box open above M5 as before. Only the supply straps, which the grid lays as in release 1.1, cross the box. The project's check compares the final database with release 1.1's list of free tracks.

.. list-table:: Targets
   :header-rows: 1

   * - Figure
     - Release 1.1 (run F5)
     - Release 1.2
   * - Block's own power on the workload run at TT (total less the SRAM figure)
     - 17.53 mW
     - at most 15.8 mW, a cut of about 10%
   * - SRAM power figure
     - 21.625 mW
     - within 1% of release 1.1's
   * - Standard-cell area
     - 7,264.6 um2
     - at most 7,264.6 um2
   * - Hold buffers and delay cells, counted by one script on both final databases
     - 3,256
     - at most half of release 1.1's (1,628)
   * - Setup at SS in ``func``
     - +6.2 ps
     - not negative
   * - Hold at FF in both modes
     - +7.4 ps
     - at least 5 ps (section Hold margin)
   * - Clock-pin slew
     - 54.3 ps
     - at most 60 ps
   * - Port-register skew
     - 32.0 ps
     - at most 44.4 ps
   * - Scan
     - eight chains of 643 and 642 flops
     - eight chains within one flop of each other

The power goal is set on the block's own power, because the SRAM figure holds the stated 20.5 mW of the eight macros and about 1.1 mW that their Liberty copies add, and no saving may come from that part. The SRAM figure is therefore held to release 1.1's. Every locked limit holds as before, and the power figures come from release 1.1's locked testbench and vectors. Utilization falls below 54% as the cell area is recovered, because the outline stays as fixed at RTL freeze.

.. list-table:: Release 1.1's own power on the workload run at TT (run F5 database, ``make breakdown``)
   :header-rows: 1

   * - Group
     - Power (mW)
   * - Clock buffers
     - 5.573
   * - Dummy loads
     - 0.366
   * - Clock gates
     - 0.187
   * - Registers, of which 4.495 at their clock pins
     - 6.018
   * - Hold buffers
     - 0.384
   * - Port buffers
     - 0.040
   * - Other repair buffers
     - 2.037
   * - Combinational logic
     - 2.924
   * - Total
     - 17.529

Release 1.1's tree has 635 BUFx12, 113 BUFx8 and 384 dummy loads under 129 clock gates, with 5 to 7 buffer levels and a latency of 235.6 to 291.2 ps at SS. Of its 3,256 hold cells, 1,832 sit on scan links alone, 1,058 on SRAM inputs, 336 on register data inputs, 29 on other logic and one on ``scan_en``. Run F7 repeats this breakdown on release 1.1 rebuilt by one command.

Levers taken, each measured before it was chosen:

- Clock gating of the configuration registers and the command word, 303 flops with about 0.43 mW of release 1.1's register clock-pin power at TT (section Configuration unit).
- Scan order from the clock-gate groups. 97.1% of scan links join two flops on one clock net, against 45.2% for release 1.1's stripes, and at the clock tree stage of one placement the hold cells fell from 3,312 to 1,673 (on scan links from 1,983 to 118).
- A clock tree built for power, with BUFx6f roots, BUFx4 leaves and no dummy loads, which took the estimated clock power of one placement from 6.38 to 4.19 mW (run C2).
- Hold repair with the kit's delay cells and a margin set from the drift measured in run F5 (section Hold margin).

Downsizing was not taken. ``repair_timing -recover_power`` at the clock tree stage saved about 0.05 mW of estimated power and took setup TNS from -168 ps to -8,606 ps (run C2).

The first pass (run G1) met every target of the table above. Its figures are in the README and the run record.

Release 1.3
-----------

Release 1.3 is release 1.2 laid out again so that the layout keeps rules of the kit that the sign-off's deck does not show. It has release 1.2's RTL, constraints, synthesis, placement and clock tree settings, and it is built from synthesis by the same flow with these changes:

- The south pins ``clk``, ``rst_n`` and ``scan_en`` were 48 nm wide on M5, an even multiple of the layer's 24 nm minimum width, which rule M5.W.3 bars. Each is now 24 nm wide and 0.4 um long, on the M5 track nearest its former centre: ``clk`` at x 81.564 um, ``rst_n`` at 79.548 um and ``scan_en`` at 83.532 um. Their layer, edge, length and order stay.
- On M1 to M3 the kit asks 25 nm between an edge of at most 36 nm and a longer edge (rule S.2), and more between two short edges (S.3 to S.5), while the technology LEF holds the router to 18 nm beside a side. The detailed router takes only access points whose V1 pad lies inside the cell's M1 pin, and it keeps signal wires 25 nm from the short sides of the grid's M3 via pads, which are obstructions while it routes.
- The via-in-pin rule does not keep a V1 pad inside a C-shaped output pin. Where a bar of such a pin faces another shape of its cell 18 nm away, a pad that hangs 11 nm from the bar into the pin's notch leaves a bar edge under 36 nm at 18 nm, which rule S.2 bars. While the router works, an M1 strip in the notch, 20 nm from the bar and 18 nm from the upright bar, keeps such pads out, and a pad centred on the bar or on the upright bar keeps its access.
- The ECO stage buffers each hold endpoint inside its margin on the routed parasitics before its repair, which judges touched nets on estimated wires.
- The ECO stage also judges the clock pins on the routed parasitics before its repair. A flop whose clock-pin slew at SS is over 50 ps gets a leaf buffer of its own beside it, and a register on a port path clocked more than 30 ps before the mean arrival, at SS or at FF, gets one in front of its clock pin, up to four. The tree builder can hang a flop on an inner node of the tree 50 um from its buffer, or clock a scan chain's last flop far ahead of the mean, and neither is seen before the wires exist.

The block keeps release 1.1's function, register map, ports, outline, macros and their places, clock, modes and port budgets, and release 1.2's targets (section Release 1.2) hold as they are. Two more targets are added: the kit's deck finds nothing, and a deck of the project's own (the verification notes, section Layout checks) finds no spacing at short edges under the kit's values on M1 to M3 (rules S.1 to S.5) and no line ends on adjacent M5 or M7 tracks closer than 40 nm (rule S.3), on the whole layout. What cannot be met is listed as an open item with its figure.

