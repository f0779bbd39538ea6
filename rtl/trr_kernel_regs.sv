// Kernel reads from the queue, weight registers of both pixel passes and the pass schedule.
module trr_kernel_regs #(
  parameter int ZONES
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        advance_queue,
  input  logic        advance_vertical,
  input  logic        advance_horizontal,
  input  logic        line_start,
  input  logic        swath_start,
  input  logic [2:0]  ring_index,
  output logic        kq_read_enable,
  output logic [5:0]  kq_read_address,
  input  logic [62:0] kq_read_data,
  output logic [62:0] vertical_weights,   // tap j in [9j+8:9j], rotated and folded
  output logic [62:0] horizontal_weights,
  output logic [3:0]  window_edge,        // output beat 0, 1, 254, 255
  output logic        result_valid,
  output logic        result_last
);

  localparam int UNITS = ZONES + 1;
  localparam logic [8:0] IDLE_PHASE = 9'd511;
  localparam logic [8:0] CROSS_READ_PHASE = 9'd240;
  localparam logic [8:0] ALONG_READ_PHASE = 9'd241;
  localparam logic [8:0] WINDOW_PHASE = 9'd9;         // output beat 0 at the horizontal edge muxes
  localparam logic [8:0] FIRST_RESULT_PHASE = WINDOW_PHASE + 9'd4;
  localparam logic [8:0] LAST_RESULT_PHASE = FIRST_RESULT_PHASE + 9'd255;

  function automatic logic [8:0] zone_start(input int zone);
    return 9'((zone * 256) / ZONES);
  endfunction

  // PHASE COUNTER
  logic [8:0] phase;
  logic [8:0] next_phase;

  assign next_phase = line_start ? 9'd1 : (phase == IDLE_PHASE) ? IDLE_PHASE : phase + 9'd1;

  always_ff @(posedge clk) begin
    if (reset)
      phase <= IDLE_PHASE;
    else if (advance_queue)
      phase <= next_phase;
  end

  // LINE COUNTERS
  // Queue slots follow the line count since reset. Input line n shows output
  // line n - 3 and reads ahead for n - 2, so before line 0 the next slot is
  // (-3) mod 7.
  logic [2:0] swath_line;             // lines since swath start, held at 6
  logic [2:0] slot_current;           // slot of the output line in the lanes
  logic [2:0] slot_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      swath_line <= 3'd0;
      slot_next <= 3'd4;
    end
    else if (advance_queue && line_start) begin
      swath_line <= swath_start ? 3'd0 : (swath_line == 3'd6) ? 3'd6 : swath_line + 3'd1;
      slot_next <= (slot_next == 3'd6) ? 3'd0 : slot_next + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_queue && line_start)
      slot_current <= slot_next;
  end

  // READ SCHEDULE
  // Zone z is read shortly before its first beat. The cross-scan kernel and
  // zone 0 of the next output line are read after the last zone switch,
  // which is in phase 226 at eight zones.
  logic       read_next;
  logic       read_next_line;
  logic [3:0] read_unit;
  logic [2:0] read_slot;
  logic       read_request;
  logic       read_cross;
  logic       capture_along;
  logic       capture_cross;

  always_comb begin
    read_next = 1'b0;
    read_next_line = 1'b0;
    read_unit = 4'd0;
    for (int zone = 1; zone < ZONES; zone++) begin
      if (next_phase == zone_start(zone) - 9'd2) begin
        read_next = 1'b1;
        read_unit = 4'(zone + 1);
      end
    end
    if (next_phase == CROSS_READ_PHASE) begin
      read_next = 1'b1;
      read_next_line = 1'b1;
      read_unit = 4'd0;
    end
    if (next_phase == ALONG_READ_PHASE) begin
      read_next = 1'b1;
      read_next_line = 1'b1;
      read_unit = 4'd1;
    end
  end

  assign read_slot = read_next_line ? slot_next : slot_current;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_request <= 1'b0;
      read_cross <= 1'b0;
      capture_along <= 1'b0;
      capture_cross <= 1'b0;
    end
    else if (advance_queue) begin
      read_request <= read_next;
      read_cross <= read_next && read_unit == 4'd0;
      capture_along <= read_request && !read_cross;
      capture_cross <= read_cross;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_queue)
      kq_read_address <= 6'(read_slot * UNITS + read_unit);
  end

  assign kq_read_enable = read_request & advance_queue;

  // NEXT KERNELS
  logic        along_clock;
  logic        cross_clock;
  logic [62:0] along_next;
  logic [62:0] cross_next;

  trr_clock_gate u_along_gate (
    .clk         (clk),
    .enable      (advance_queue && capture_along),
    .test_enable (scan_en),
    .gated_clk   (along_clock)
  );

  trr_clock_gate u_cross_gate (
    .clk         (clk),
    .enable      (advance_queue && capture_cross),
    .test_enable (scan_en),
    .gated_clk   (cross_clock)
  );

  always_ff @(posedge along_clock)
    along_next <= kq_read_data;

  always_ff @(posedge cross_clock)
    cross_next <= kq_read_data;

  // FOLD
  // Weights of lines before line 0 of the swath move onto the tap of line 0.
  // Every prefix of a kernel sums to at most 259, so the folded weight keeps
  // 9 bits. The fold is registered one phase before the zone switch, after
  // the line start has updated the swath line count.
  logic       fold_next;
  logic       fold_pending;
  logic       fold_clock;
  logic [2:0] fold_tap;
  logic [8:0] masked [7];
  logic [8:0] folded_sum;
  logic [62:0] folded;
  logic [62:0] along_folded;

  always_comb begin
    fold_next = 1'b0;
    for (int zone = 0; zone < ZONES; zone++) begin
      if (next_phase == zone_start(zone) + 9'd1)
        fold_next = 1'b1;
    end
  end

  always_comb begin
    fold_tap = 3'd6 - swath_line;
    for (int k = 0; k < 7; k++)
      masked[k] = (3'(k) <= fold_tap) ? along_next[9*k +: 9] : 9'd0;
    folded_sum = masked[0] + masked[1] + masked[2] + masked[3] + masked[4] + masked[5] + masked[6];
    for (int k = 0; k < 7; k++) begin
      if (3'(k) < fold_tap)
        folded[9*k +: 9] = 9'd0;
      else if (3'(k) == fold_tap)
        folded[9*k +: 9] = folded_sum;
      else
        folded[9*k +: 9] = along_next[9*k +: 9];
    end
  end

  trr_clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (advance_queue && fold_pending),
    .test_enable (scan_en),
    .gated_clk   (fold_clock)
  );

  always_ff @(posedge fold_clock)
    along_folded <= folded;

  // ZONE SWITCH
  // The weights of zone z are loaded two phases after its first beat is
  // presented, as that beat reaches the multipliers. Tap j reads buffer j,
  // which holds line m + k - 3 for k = (j - ring_index) mod 6.
  logic       switch_next;
  logic       zone_switch;
  logic       vertical_clock;
  logic [3:0] line_tap;
  logic [62:0] rotated;

  always_comb begin
    switch_next = 1'b0;
    for (int zone = 0; zone < ZONES; zone++) begin
      if (next_phase == zone_start(zone) + 9'd2)
        switch_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fold_pending <= 1'b0;
      zone_switch <= 1'b0;
    end
    else if (advance_queue) begin
      fold_pending <= fold_next;
      zone_switch <= switch_next;
    end
  end

  always_comb begin
    for (int tap = 0; tap < 6; tap++) begin
      line_tap = 4'(tap) + 4'd6 - {1'b0, ring_index};
      if (line_tap >= 4'd6)
        line_tap = line_tap - 4'd6;
      rotated[9*tap +: 9] = along_folded[9*line_tap[2:0] +: 9];
    end
    rotated[54 +: 9] = along_folded[54 +: 9];
  end

  trr_clock_gate u_vertical_gate (
    .clk         (clk),
    .enable      (advance_vertical && zone_switch),
    .test_enable (scan_en),
    .gated_clk   (vertical_clock)
  );

  always_ff @(posedge vertical_clock)
    vertical_weights <= rotated;

  // CROSS-SCAN WEIGHTS
  logic horizontal_clock;

  trr_clock_gate u_horizontal_gate (
    .clk         (clk),
    .enable      (advance_horizontal && line_start),
    .test_enable (scan_en),
    .gated_clk   (horizontal_clock)
  );

  always_ff @(posedge horizontal_clock)
    horizontal_weights <= cross_next;

  // HORIZONTAL PASS CONTROL
  // Output beat b reaches the horizontal edge muxes in phase b + 9 and
  // leaves in phase b + 13. Input lines 0 to 2 of a swath give no output line.
  logic emit;

  assign emit = swath_line >= 3'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_edge <= 4'd0;
      result_valid <= 1'b0;
      result_last <= 1'b0;
    end
    else if (advance_horizontal) begin
      window_edge[0] <= next_phase == WINDOW_PHASE;
      window_edge[1] <= next_phase == WINDOW_PHASE + 9'd1;
      window_edge[2] <= next_phase == WINDOW_PHASE + 9'd254;
      window_edge[3] <= next_phase == WINDOW_PHASE + 9'd255;
      result_valid <= emit && next_phase >= FIRST_RESULT_PHASE && next_phase <= LAST_RESULT_PHASE;
      result_last <= emit && next_phase == LAST_RESULT_PHASE;
    end
  end

endmodule
