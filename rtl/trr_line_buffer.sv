// Ring of six line buffers that feeds seven lines of pixels to the vertical lanes.
module trr_line_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        line_start,
  input  logic        swath_start,
  input  logic        pixel_valid,
  input  logic        pixel_first,
  input  logic [23:0] pixel_data,
  output logic [2:0]  ring_index,     // buffer that receives the current line
  output logic [83:0] taps_even,
  output logic [83:0] taps_odd
);

  // LINE COUNTERS
  // The ring index resets to 5, so line 0 after reset goes into buffer 0.
  logic [5:0] written;                // buffer holds a line of the current swath

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_index <= 3'd5;
      written <= '0;
    end
    else if (advance && line_start) begin
      ring_index <= (ring_index == 3'd5) ? 3'd0 : ring_index + 3'd1;
      if (swath_start)
        written <= '0;
      else
        written[ring_index] <= 1'b1;
    end
  end

  // BEAT COUNTER
  logic [7:0] beat_count;             // index of the next beat
  logic [7:0] beat;
  logic       odd_beat;

  assign beat = pixel_first ? 8'd0 : beat_count;
  assign odd_beat = pixel_valid && beat[0];

  always_ff @(posedge clk) begin
    if (reset)
      beat_count <= '0;
    else if (advance && pixel_valid)
      beat_count <= beat + 8'd1;
  end

  // ACCESS REQUESTS
  // Word a is read in the cycle that presents beat 2a and written in the
  // cycle after beat 2a + 1, together with the read of word a + 1.
  logic       read_request;
  logic       capture_pending;
  logic [5:0] write_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_request <= 1'b0;
      capture_pending <= 1'b0;
      write_request <= '0;
    end
    else if (advance) begin
      read_request <= line_start || (odd_beat && beat != 8'd255);
      capture_pending <= read_request;
      for (int buffer = 0; buffer < 6; buffer++)
        write_request[buffer] <= odd_beat && ring_index == 3'(buffer);
    end
  end

  // INPUT DELAY AND ADDRESSES
  logic        delay_clock;
  logic [23:0] pixel_late;            // beat b in phase b + 2
  logic [23:0] pixel_later;           // beat b in phase b + 3
  logic        odd_late;
  logic        odd_later;
  logic [6:0]  read_address;
  logic [6:0]  write_address;

  trr_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    pixel_late <= pixel_data;
    pixel_later <= pixel_late;
    odd_late <= beat[0];
    odd_later <= odd_late;
    read_address <= line_start ? 7'd0 : beat[7:1] + 7'd1;
    write_address <= beat[7:1];
  end

  // BUFFERS AND READ CAPTURE
  // The capture keeps the macro read path inside one cycle. Data of a buffer
  // that holds no line of this swath is forced to zero, because its folded
  // weight of zero would still pass an unknown value in four-state simulation.
  logic [47:0] read_data [6];
  logic [47:0] capture [6];

  for (genvar buffer = 0; buffer < 6; buffer++) begin : g_buffer
    logic        capture_clock;
    logic [47:0] held;

    trr_sram_line u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .advance       (advance),
      .read_enable   (read_request),
      .read_address  (read_address),
      .read_data     (read_data[buffer]),
      .write_enable  (write_request[buffer]),
      .write_address (write_address),
      .write_data    ({pixel_late, pixel_later})
    );

    trr_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (advance && capture_pending),
      .test_enable (scan_en),
      .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock)
      held <= written[buffer] ? read_data[buffer] : 48'd0;

    assign capture[buffer] = held;
  end

  // LANE OPERANDS
  always_comb begin
    for (int buffer = 0; buffer < 6; buffer++) begin
      taps_even[12*buffer +: 12] = odd_later ? capture[buffer][35:24] : capture[buffer][11:0];
      taps_odd[12*buffer +: 12] = odd_later ? capture[buffer][47:36] : capture[buffer][23:12];
    end
    taps_even[83:72] = pixel_later[11:0];
    taps_odd[83:72] = pixel_later[23:12];
  end

  // ACCESS CHECK
  always_ff @(posedge clk) begin
    if (!reset && advance && read_request && write_request != 6'd0)
      assert (read_address != write_address);
  end

endmodule
