Mariner-TRR specification
=========================

Mariner-TRR renders the reference image that one 512-pixel sensor tap sees through a 256-stage TDI sensor while the stage follows a measured trajectory. The rendered 12-bit reference enters on the west as a stream of lines, is smeared by a separable 7 x 7 kernel and leaves on the east. The kernel of every line is built from the last 256 interferometer records, which arrive from the north, one per sensor line.

The block is one flat ASAP7 level, ``mariner_trr``, on one clock, ``clk``, at 1.125 GHz (888 ps), closed at SS, 0.63 V, 100 C. It holds eight SRAM macros. The number of column zones is the parameter ``ZONES`` (2 to 8). The reference model in ``model/`` follows this document at every rounding, and the testbench compares the RTL with it beat for beat.

Throughout this document, ``floor`` rounds towards minus infinity, ``>>>`` is an arithmetic shift, and ``signed24(x)`` takes the 24-bit value ``x mod 2^24`` as a two's complement number.

Normal operation
----------------

A swath starts with a configuration packet on the reference input. Then the renderer sends lines of 512 pixels, and the trajectory source sends one record for each line. We number the lines of a swath from 0. While input line n streams in, output line n - 3 leaves on the east, so the first three input lines of a swath give no output. The swath ends with three more lines, each a copy of its last line, and three more records, so that a swath of N lines gives exactly N output lines. Lines before line 0 are taken as copies of line 0, and the three closing copies give the bottom edge the same replication.

With neighbours that never leave a gap inside a line, the block takes one line every 272 cycles. This rate is set by kernel synthesis and does not depend on ``ZONES``.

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

Records are paired with lines in order: the k-th record accepted after reset belongs to the k-th line rendered after reset, across swaths. A line starts only once its record has arrived. Pixel packets that the block drops after a reset (below) take no record.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

Every beat of a configuration packet is one command. Bit 31 selects a readback request (1) or a write (0), bits [30:24] give the register address and bits [23:0] the write data. Commands take effect in stream order. Configuration packets come only between lines.

Writes go to the shadow copy of a register. At the start of every line, each shadow copy is moved to the active copy, so a packet placed between lines n - 1 and n applies from line n on, whatever the timing of the trajectory.

A readback request placed between input lines n - 1 and n is answered between output lines n - 4 and n - 3 (where these exist) with one beat, which carries both ``m_ref_tuser`` and ``m_ref_tlast``. Its bits [31:24] repeat the request's bits [31:24], and bits [23:0] hold the active value of the register for line n, zero-extended. At most four requests are answered per gap. A fifth and later request in the same gap is dropped and sets READBACK_OVERFLOW. A request whose line n never starts (because a reset comes first) is never answered.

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
   * - 0x08 + z
     - ZONE_OFFSET z
     - [15:0]
     - 0
     - Column offset of zone z from the yaw axis, signed, in pixels. Exists for z < ZONES.

Bits beyond a register's width are ignored on writes and read as 0, and the data bits of a readback request are ignored. A write or a readback of any other address sets BAD_ADDRESS, and such a readback returns 0. A readback request that is dropped for overflow still sets BAD_ADDRESS if its address is unknown.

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

A swath starts at the line after a write of SWATH_START, and at the first line after reset. At that line the line count restarts at 0, the records of the earlier swath are no longer used (stages before line 0 read as on-path), the line history of the vertical pass is cleared (lines before line 0 are copies of line 0), and the first three lines give no output. Configuration and status carry over. A second swath therefore needs no reset: after the three closing copies of the first swath, the renderer sends a configuration packet with SWATH_START set and then the new lines.

Reset of the block
~~~~~~~~~~~~~~~~~~

``rst_n`` is synchronous and active low. A reset of this block alone, in any cycle, does the following:

- Every register takes its reset value, the sticky status clears, pending readback requests are lost, and no record or line is held.
- From the edge after ``rst_n`` is sampled low until the reset has reached every control register, ``s_ref_tready``, ``traj_ready`` and ``m_ref_tvalid`` are low. Every transfer that completes before the reset has reached every control register is dropped, and beats that were in flight are lost. An output beat that completes before ``m_ref_tvalid`` falls is a correct beat of the stream before the reset.
- The first beat accepted after reset starts a packet. Pixel packets are dropped until a configuration packet has been accepted whole, so a reset in mid-line drops the rest of that line and the lines after it. Dropped packets are not lines, so they take no record and set no status bit.
- The line after that configuration packet is line 0 of a new swath, and the first record accepted after reset is its record.

This is the contract with the neighbours. After a reset of the block alone, the renderer must send a configuration packet before the lines that it wants rendered, because the configuration is back at its reset values, and the trajectory source restarts with the record of the first line after that packet. Neither stream carries a line number, so the block cannot check this.

Implementation
--------------

Line schedule
~~~~~~~~~~~~~

A line starts when its record is in the holding register at the north pins, the previous line's kernel job has ended and the input skid holds the stall reserve of the line (below). At that point kernel job n starts and the configuration shadow moves to active. Job n takes exactly 272 cycles of advance: one write of record n, 256 reads (stage s at address (n - s) mod 256), and 15 cycles in which the splat pipeline drains and the bins are normalized. The ZONES + 1 writes of the kernel queue overlap the next job. The pixel path needs 256 beats plus 2 flush beats for the right edge of the horizontal pass, so it waits for kernel synthesis, and a line takes 272 cycles.

Global stall
~~~~~~~~~~~~

One registered advance enable freezes every pipeline register. It falls two edges after its cause (status register, then advance copy), so both conditions are predictive:

- The output FIFO has no more free entries than the beats that can arrive during the reaction.
- Inside a line, the input skid holds no more beats of that line than the reaction can consume (two), unless the line's TLAST beat is among them. A line starts only with that reserve present.

The advance is copied once per region (ingress and line buffers, vertical lanes, horizontal lanes, egress, kernel engine, kernel queue and registers). Each copy is computed from the same registered status bits and kept apart through synthesis. Its loads are clock gate enables and SRAM enables.

Depths
~~~~~~

``s_ref_tready`` is registered and computed from the next occupancy of the skid, which counts the transfer of the current cycle, so a transfer is never accepted beyond the free entries. With the skid full, a pop in cycle t raises ``s_ref_tready`` for cycle t + 1, and a gapless renderer then pushes one beat in every cycle. In a line the occupancy settles at D - 1 for a skid of D entries. The reserve of the stall rule is three beats (two consumed during the reaction and one left), so D - 1 must be at least 3 for a gapless line to run without a stall. A skid of 3 settles at the reserve and halves the rate. We use D = 8, which leaves four spare beats, so a renderer may leave up to four idle cycles in a line before the first stall, and the idle cycles between lines refill the skid.

The output FIFO is written at most once a cycle by the pixel path or the readback insertion, and the advance falls while it has three or fewer free entries (two pushes during the reaction and one in flight at the egress). We use 8 entries. With a comparator that never drops ``m_ref_tready``, 256 beats leave every 272 cycles and the FIFO never fills.

Every cycle that a neighbour leaves idle inside a line beyond the spare beats adds one cycle to that line, because the freeze also holds kernel synthesis. The 272-cycle rate is measured with gapless neighbours, and the paced run records its own figure.

Reset distribution
~~~~~~~~~~~~~~~~~~

``rst_n`` is registered at the south edge and reaches the control registers (valid bits, sequencers, counters, configuration) through a replicated two-stage pipeline. Datapath registers have no reset. ``s_ref_tready`` and ``traj_ready`` are cleared from the first stage, one cycle before the logic behind them, and stay low with ``m_ref_tvalid`` until the reset has reached every control register. Every advance copy and clock gate enable is forced on while the reset is in the pipeline, because a synchronous reset needs clock edges, and a stall would otherwise keep gated registers out of it.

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

A record not written since the swath started reads as the on-path record of the current line, tracked by a fill counter, so no output depends on the trajectory buffer's contents from before the swath either.
