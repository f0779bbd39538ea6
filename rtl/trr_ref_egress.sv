// Output FIFO, readback insertion and the output register slice of the reference stream.
module trr_ref_egress (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_ctrl,
  input  logic        reset_ready,
  input  logic        advance_egress,
  input  logic        result_valid,
  input  logic [23:0] result_data,
  input  logic        result_last,
  input  logic        readback_valid,
  input  logic [31:0] readback_data,
  output logic        m_ref_tvalid,
  input  logic        m_ref_tready,
  output logic        m_ref_tlast,
  output logic        m_ref_tuser,
  output logic [31:0] m_ref_tdata,
  output logic        egress_full
);

  localparam int FIFO_DEPTH = 8;
  // Three pushes can still land after the count is sampled: two while the
  // status and the advance copy register, and one in the last advance cycle
  // that the previous status allowed.
  localparam int FULL_LEVEL = FIFO_DEPTH - 2;

  // FIFO ENTRY
  // Readback beats arrive in phases 2 to 5 of a line and result beats from
  // phase 6 on, so the two sources never push in the same cycle.
  logic        push;
  logic [33:0] push_entry;

  assign push = advance_egress & (result_valid | readback_valid);
  assign push_entry = readback_valid ? {2'b11, readback_data}
                                     : {1'b0, result_last, 4'd0, result_data[23:12], 4'd0, result_data[11:0]};

  // FIFO
  logic [FIFO_DEPTH-1:0][33:0] fifo_entry;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  fifo_count;
  logic [33:0] head;
  logic        nonempty;

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic        entry_clk;
    logic [33:0] entry_word;

    trr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= push_entry;
    end

    assign fifo_entry[entry] = entry_word;
  end

  assign head = fifo_entry[read_pointer];
  assign nonempty = fifo_count != 4'd0;

  always_ff @(posedge clk) begin
    if (reset_ctrl)
      write_pointer <= '0;
    else if (push)
      write_pointer <= write_pointer + 3'd1;
  end

  // OUTPUT SLICE
  // m_ref_tready is the one port input without a register. It selects
  // between two precomputed next states of the slice, the read pointer and
  // the count, so it passes a single mux level into about 40 flops.
  logic        output_clear;
  logic [3:0]  count_if_ready;
  logic [3:0]  count_if_waiting;
  logic [2:0]  pointer_if_ready;
  logic [2:0]  pointer_if_waiting;
  logic        valid_if_ready;
  logic        valid_if_waiting;
  logic [33:0] slice;
  logic [33:0] slice_if_ready;
  logic [33:0] slice_if_waiting;
  logic        take_if_waiting;

  assign output_clear = reset_ready | reset_ctrl;
  assign take_if_waiting = nonempty & !m_ref_tvalid;

  assign count_if_ready = reset_ctrl ? 4'd0 : fifo_count + 4'(push) - 4'(nonempty);
  assign count_if_waiting = reset_ctrl ? 4'd0 : fifo_count + 4'(push) - 4'(take_if_waiting);
  assign pointer_if_ready = reset_ctrl ? 3'd0 : read_pointer + 3'(nonempty);
  assign pointer_if_waiting = reset_ctrl ? 3'd0 : read_pointer + 3'(take_if_waiting);
  assign valid_if_ready = !output_clear & nonempty;
  assign valid_if_waiting = !output_clear & (m_ref_tvalid | nonempty);

  // The slice keeps its last beat while the FIFO is empty and is cleared by
  // the reset, so the data outputs are never unknown after reset.
  assign slice = {m_ref_tuser, m_ref_tlast, m_ref_tdata};
  assign slice_if_ready = reset_ctrl ? '0 : nonempty ? head : slice;
  assign slice_if_waiting = reset_ctrl ? '0 : take_if_waiting ? head : slice;

  always_ff @(posedge clk) begin
    fifo_count <= m_ref_tready ? count_if_ready : count_if_waiting;
    read_pointer <= m_ref_tready ? pointer_if_ready : pointer_if_waiting;
    m_ref_tvalid <= m_ref_tready ? valid_if_ready : valid_if_waiting;
    {m_ref_tuser, m_ref_tlast, m_ref_tdata} <= m_ref_tready ? slice_if_ready : slice_if_waiting;
  end

  // STALL STATUS
  always_ff @(posedge clk) begin
    if (reset_ctrl)
      egress_full <= 1'b0;
    else
      egress_full <= fifo_count >= 4'(FULL_LEVEL);
  end

endmodule
