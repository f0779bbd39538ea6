// Reference input port with skid buffer, packet framing and the line feed to the pixel path.
module trr_ref_ingress (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_ctrl,
  input  logic        reset_ready,
  input  logic        advance_ingress,
  input  logic        line_start,
  input  logic        s_ref_tvalid,
  output logic        s_ref_tready,
  input  logic        s_ref_tlast,
  input  logic        s_ref_tuser,
  input  logic [31:0] s_ref_tdata,
  output logic        pixel_valid,
  output logic        pixel_first,
  output logic [23:0] pixel_data,
  output logic        command_valid,
  output logic [31:0] command_data,
  input  logic        command_ready,
  output logic        short_line,
  output logic        long_line,
  output logic        ingress_starved,
  output logic        line_ready
);

  localparam int SKID_DEPTH = 8;
  localparam int RESERVE = 3;     // beats consumed during the stall reaction, plus one

  // PORT REGISTERS
  logic        port_valid;
  logic        port_last;
  logic        port_user;
  logic [31:0] port_data;

  always_ff @(posedge clk) begin
    port_last <= s_ref_tlast;
    port_user <= s_ref_tuser;
    port_data <= s_ref_tdata;
  end

  always_ff @(posedge clk) begin
    if (reset_ctrl)
      port_valid <= 1'b0;
    else
      port_valid <= s_ref_tvalid & s_ref_tready;
  end

  // PACKET FRAMING
  logic       in_packet;       // a packet has started and its TLAST is still to come
  logic       packet_config;
  logic       packet_drop;
  logic [7:0] packet_beat;
  logic       configured;      // a whole configuration packet was accepted since reset
  logic       beat_config;
  logic       beat_drop;
  logic       beat_full;
  logic [7:0] beat_index;

  assign beat_config = in_packet ? packet_config : port_user;
  assign beat_index = in_packet ? packet_beat : 8'd0;
  assign beat_full = beat_index == 8'd255;
  assign beat_drop = !beat_config & (in_packet ? packet_drop : !configured);

  // A pixel packet stops at its beat 255, so the rest of a long line is
  // dropped here and never takes a skid entry.
  always_ff @(posedge clk) begin
    if (reset_ctrl) begin
      in_packet <= 1'b0;
      packet_config <= 1'b0;
      packet_drop <= 1'b0;
      packet_beat <= '0;
      configured <= 1'b0;
    end else if (port_valid) begin
      in_packet <= !port_last;
      packet_config <= beat_config;
      packet_drop <= beat_drop | beat_full;
      packet_beat <= beat_index + 8'd1;
      if (beat_config & port_last)
        configured <= 1'b1;
    end
  end

  // SKID ENTRY
  logic        push;
  logic        push_end;
  logic        push_long;
  logic [34:0] push_entry;

  assign push = port_valid & !beat_drop;
  assign push_end = !beat_config & (port_last | beat_full);
  assign push_long = !beat_config & !port_last & beat_full;
  assign push_entry[34] = beat_config;
  assign push_entry[33] = push_end;
  assign push_entry[32] = push_long;
  assign push_entry[31:24] = port_data[31:24];
  assign push_entry[23:0] = beat_config ? port_data[23:0] : {port_data[27:16], port_data[11:0]};

  // SKID BUFFER
  logic [SKID_DEPTH-1:0][34:0] skid_entry;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  skid_count;
  logic [3:0]  skid_count_next;
  logic [3:0]  end_count;         // line ends held in the skid
  logic        pop;
  logic        pop_command;
  logic        pop_pixel;

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic        entry_clk;
    logic [34:0] entry_word;

    trr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= push_entry;
    end

    assign skid_entry[entry] = entry_word;
  end

  logic [34:0] head_entry;
  logic        head_config;
  logic        head_end;
  logic        head_long;
  logic [31:0] head_word;
  logic        skid_empty;

  assign head_entry = skid_entry[read_pointer];
  assign head_config = head_entry[34];
  assign head_end = head_entry[33];
  assign head_long = head_entry[32];
  assign head_word = head_entry[31:0];
  assign skid_empty = skid_count == 4'd0;

  assign pop = pop_command | pop_pixel;
  assign skid_count_next = skid_count + 4'(push) - 4'(pop);

  always_ff @(posedge clk) begin
    if (reset_ctrl) begin
      write_pointer <= '0;
      read_pointer <= '0;
      skid_count <= '0;
      end_count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      skid_count <= skid_count_next;
      end_count <= end_count + 4'(push & push_end) - 4'(pop & head_end);
    end
  end

  // READY
  // The ready is registered and computed from the next occupancy, which
  // counts the beat taken in this cycle. A beat in the port register counts
  // as held, so the skid and the port register together never exceed the
  // skid depth.
  logic ready_after_transfer;
  logic ready_after_idle;

  assign ready_after_transfer = skid_count_next < 4'(SKID_DEPTH - 1);
  assign ready_after_idle = skid_count_next < 4'(SKID_DEPTH);

  always_ff @(posedge clk) begin
    if (reset_ready)
      s_ref_tready <= 1'b0;
    else if (reset_ctrl)
      s_ref_tready <= 1'b1;
    else if (s_ref_tvalid & s_ref_tready)
      s_ref_tready <= ready_after_transfer;
    else
      s_ref_tready <= ready_after_idle;
  end

  // COMMANDS
  // Configuration beats reach the head only after the last beat of the
  // previous line has left, so they are taken between lines in stream order.
  assign pop_command = !skid_empty & head_config & command_ready;

  always_ff @(posedge clk) begin
    if (reset_ctrl)
      command_valid <= 1'b0;
    else
      command_valid <= pop_command;
  end

  logic command_clock;

  trr_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (pop_command),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_data <= head_word;
  end

  // LINE FEED
  // Beat b of a line is taken from the skid in phase b and presented in
  // phase b + 1. After the TLAST beat of a short line the last pixel is
  // repeated up to beat 255.
  logic       feeding;         // phases 1 to 255
  logic       padding;
  logic [7:0] feed_beat;
  logic [7:0] beat_number;
  logic       consuming;

  assign beat_number = line_start ? 8'd0 : feed_beat;
  assign consuming = line_start | (feeding & !padding);
  assign pop_pixel = advance_ingress & consuming;

  always_ff @(posedge clk) begin
    if (reset_ctrl) begin
      feeding <= 1'b0;
      padding <= 1'b0;
      feed_beat <= '0;
      pixel_valid <= 1'b0;
      pixel_first <= 1'b0;
    end else if (advance_ingress) begin
      pixel_valid <= line_start | feeding;
      pixel_first <= line_start;
      if (line_start) begin
        feeding <= 1'b1;
        padding <= head_end;
        feed_beat <= 8'd1;
      end else if (feeding) begin
        feeding <= feed_beat != 8'd255;
        padding <= padding | head_end;
        feed_beat <= feed_beat + 8'd1;
      end
    end
  end

  logic        feed_clk;
  logic [11:0] pad_pixel;

  trr_clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (advance_ingress),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    if (consuming) begin
      pixel_data <= head_word[23:0];
      pad_pixel <= head_word[23:12];
    end else begin
      pixel_data <= {pad_pixel, pad_pixel};
    end
  end

  // LINE STATUS EVENTS
  always_ff @(posedge clk) begin
    if (reset_ctrl) begin
      short_line <= 1'b0;
      long_line <= 1'b0;
    end else begin
      short_line <= pop_pixel & head_end & (beat_number != 8'd255);
      long_line <= pop_pixel & head_long;
    end
  end

  // STALL STATUS
  // Both bits are registered, and the advance copies are registered from
  // them, so they act two edges after the state they are computed from.
  // Inside a line the skid and the port register must then still hold the
  // two beats that can be taken in the meantime.
  logic [3:0] held;
  logic       end_present;

  assign held = skid_count + 4'(port_valid);
  assign end_present = end_count != 4'd0 || (push && push_end);

  always_ff @(posedge clk) begin
    if (reset_ctrl) begin
      ingress_starved <= 1'b0;
      line_ready <= 1'b0;
    end else begin
      ingress_starved <= consuming & (held < 4'(RESERVE)) & !end_present;
      line_ready <= !consuming & !skid_empty & !head_config & (held >= 4'(RESERVE) | end_present);
    end
  end

endmodule
