Mariner-TRR interface
=====================

Mariner-TRR has three streams and a clock, reset and scan group, all synchronous to ``clk``. The beat, record and command formats, the registers and the output order are given in the Mariner-TRR specification (sections Streams and formats, Configuration registers and Output stream). This note gives what is seen at the pins and what happens wherever two requests meet on one address or resource.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Timing in ``func``
   * - ``clk``
     - in
     - 1
     - south (middle)
     - 888 ps period
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous, active low, registered at the pin, 350 ps after the clock
   * - ``scan_en``
     - in
     - 1
     - south
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 8
     - south
     - chain inputs, used in ``shift`` only
   * - ``scan_out``
     - out
     - 8
     - south
     - chain outputs, low in the RTL, driven by the chains after stitching
   * - ``s_ref_tvalid``, ``s_ref_tlast``, ``s_ref_tuser``
     - in
     - 1
     - west
     - registered at the pin, 350 ps after the clock
   * - ``s_ref_tdata``
     - in
     - 32
     - west
     - registered at the pin, 350 ps after the clock
   * - ``s_ref_tready``
     - out
     - 1
     - west
     - from a register, valid 360 ps before the clock
   * - ``m_ref_tvalid``, ``m_ref_tlast``, ``m_ref_tuser``
     - out
     - 1
     - east
     - from the output register slice, valid 360 ps before the clock
   * - ``m_ref_tdata``
     - out
     - 32
     - east
     - from the output register slice
   * - ``m_ref_tready``
     - in
     - 1
     - east
     - 350 ps after the clock, not registered (see below)
   * - ``traj_valid``
     - in
     - 1
     - north
     - registered at the pin, 450 ps after the clock
   * - ``traj_data``
     - in
     - 64
     - north
     - registered at the pin, 450 ps after the clock
   * - ``traj_ready``
     - out
     - 1
     - north
     - from a register, valid 360 ps before the clock

In ``shift`` every port has 3 ns each way and the clock runs at 100 MHz.

Handshakes
----------

Every stream follows the AXI4-Stream rules. A transfer completes at a rising edge at which both valid and ready are high. Once ``m_ref_tvalid`` is high it stays high, with ``m_ref_tdata``, ``m_ref_tlast`` and ``m_ref_tuser`` unchanged, until a transfer completes. The block does not need its neighbours' valid to be stable, but it accepts a beat only at a completed transfer.

``s_ref_tready`` and ``traj_ready`` come from registers computed from the next occupancy of their buffer, counting the transfer of the current cycle, so a transfer is never accepted beyond the free entries. A neighbour that holds valid high therefore sees ready fall at most one cycle after the buffer is full, and never loses a beat.

``m_ref_tready`` is the one input that is not registered at its pin. It drives the load enable of the output register slice directly, which loads when ``m_ref_tvalid`` is low or ``m_ref_tready`` is high. A registered copy would make the egress choose the next beat before it knows whether the comparator took the current one, and a beat would be repeated or lost.

The trajectory port holds one record. A record that arrives while the previous record still waits for its line is not accepted. The holding register is emptied when its line starts, and ``traj_ready`` rises on the next edge.

Reset at the ports
------------------

``rst_n`` is sampled at every rising edge. From the edge after it is sampled low until the reset has reached every control register, ``s_ref_tready``, ``traj_ready`` and ``m_ref_tvalid`` are low. Every transfer that completes before then is dropped, and a neighbour may keep its valid high through that time. What the neighbours must send once the readies return is the contract in the specification (section Reset of the block).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Resource
     - Outcome
   * - Line buffer, read and write
     - Line n is written into the buffer that holds line n - 6. Word a of every buffer is read at beat 2a, and word a of line n is written after beat 2a + 1, so the read returns line n - 6 and a read and a write never meet on one address in one cycle.
   * - Trajectory buffer, write and reads
     - The single-port memory is written with record n in the first cycle of job n and read in the 256 cycles after it, so stage 0 reads the record just written. The job's write and reads never share a cycle.
   * - Trajectory port and holding register
     - A new record is accepted at the earliest on the edge after the waiting record is consumed by its line start. Records are never reordered or dropped outside a reset.
   * - Kernel queue, write and read
     - Kernel n is written into slot n mod 7, at most 40 cycles after job n ends, and read for output line n while input line n + 3 streams in. At most four slots are live at once, so a write never meets a read of the same word.
   * - Configuration write and shadow transfer
     - Commands are taken in stream order, and a line never starts while a configuration packet is half taken. Every write placed before line n applies from line n on, and every write placed after it applies from line n + 1 on.
   * - Configuration write and readback
     - A readback placed between lines n - 1 and n returns the active value for line n. This includes every write in the same gap, placed before or after the request.
   * - Readback and pixel lines
     - Readback beats for line n leave after the last beat of output line n - 4 and before the first beat of output line n - 3, in request order. They never split an output line.
   * - STATUS clear and status events
     - Events and clears take effect in stream order. A line's own SHORT_LINE or LONG_LINE event is seen by the readbacks of the following lines.
   * - SWATH_START and the line in flight
     - The write takes effect at the next line start, and the three lines after it give no output. The last three output lines of the previous swath therefore leave only if that swath ended with its three closing copies.
   * - LINE_COUNT readback and the line start
     - The count steps at the line start, at the edge where the active copies load, and the requests of a gap are answered from phase 1 of the next line. The value answered is therefore the count of the line whose phase 1 answers it, so every LINE_COUNT request in the gap before line n returns n, with lines counted from the last reset. A request in the first configuration packet after reset returns 0 (readback word 0x85000000). Stalls do not change this, because the count steps and the answers are read in advance cycles only.
   * - LINE_COUNT readback and SWATH_START
     - SWATH_START does not restart LINE_COUNT. A LINE_COUNT request in the packet that writes SWATH_START, before or after the write, returns the count of the line after the packet. That line is line 0 of the new swath, but its count is 0 only if it is also the first line after reset.
   * - LINE_COUNT and a reset in mid-line
     - The reset restarts the count, and requests whose line has not started are lost. The pixel packets dropped after the reset, the rest of the interrupted line among them, are not lines and do not count. The first line after the configuration packet that follows the reset has the count 0, so a LINE_COUNT request in that packet returns 0.
   * - Write to 0x05
     - The write is ignored and sets no status bit. A LINE_COUNT request in the same gap, before or after the write, returns the count.

The LINE_COUNT rows hold for release 1.1. Release 1.0 (commit 51ed9f6) has no LINE_COUNT, and 0x05 is an unknown address there, so a write or a readback of it sets BAD_ADDRESS and such a readback returns 0. In the first configuration packet after reset a readback of 0x05 therefore gives the word 0x85000000 in both releases, and only a STATUS readback placed after it tells them apart, by BAD_ADDRESS.
