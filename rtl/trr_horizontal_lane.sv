// Horizontal multiply-accumulate for one pixel of a beat, holding half of the column window.
module trr_horizontal_lane #(
  parameter int PARITY = 0            // 0 gives output pixel 2b, 1 gives 2b + 1
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [13:0] vertical_result,
  input  logic [55:0] other_half,
  output logic [55:0] own_half,
  input  logic [62:0] weights,        // tap k in [9k+8:9k]
  input  logic [3:0]  window_edge,    // output beat 0, 1, 254, 255
  output logic [11:0] result
);

  // WINDOW HALF
  // For output beat b the window holds columns 2b - 3 to 2b + 4. The odd
  // columns are all held, while the even column 2b + 4 is still the vertical
  // result, so the even half keeps one column fewer.
  localparam int DEPTH = 3 + PARITY;

  logic        history_clock;
  logic [13:0] history [DEPTH];

  trr_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (history_clock)
  );

  always_ff @(posedge history_clock) begin
    for (int column = 0; column < DEPTH - 1; column++)
      history[column] <= history[column + 1];
    history[DEPTH - 1] <= vertical_result;
  end

  for (genvar column = 0; column < 4; column++) begin : g_half
    if (column < DEPTH) begin : g_held
      assign own_half[14*column +: 14] = history[column];
    end
    else begin : g_direct
      assign own_half[14*column +: 14] = vertical_result;
    end
  end

  // EDGE REPLICATION
  logic [13:0] window [8];
  logic [13:0] clamped [8];

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      window[2*column + 1 - PARITY] = own_half[14*column +: 14];
      window[2*column + PARITY] = other_half[14*column +: 14];
    end

    for (int column = 0; column < 8; column++)
      clamped[column] = window[column];
    if (window_edge[0]) begin
      clamped[0] = window[3];
      clamped[1] = window[3];
      clamped[2] = window[3];
    end
    if (window_edge[1])
      clamped[0] = window[1];
    if (window_edge[2])
      clamped[7] = window[6];
    if (window_edge[3]) begin
      clamped[5] = window[4];
      clamped[6] = window[4];
      clamped[7] = window[4];
    end
  end

  // OPERANDS
  // The edge-replicated window and the weights are registered beside the
  // multipliers, so the edge muxes and the weight broadcast stay out of the
  // product stage.
  logic [3:0]  operand_clock;
  logic [6:0][13:0] pixel_operand;
  logic [62:0] weight_operand;

  for (genvar group = 0; group < 4; group++) begin : g_operand_group
    trr_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (operand_clock[group])
    );
  end

  always_ff @(posedge operand_clock[0])
    for (int tap = 0; tap < 4; tap++)
      pixel_operand[tap] <= clamped[PARITY + tap];

  always_ff @(posedge operand_clock[1])
    for (int tap = 4; tap < 7; tap++)
      pixel_operand[tap] <= clamped[PARITY + tap];

  always_ff @(posedge operand_clock[2])
    weight_operand[35:0] <= weights[35:0];

  always_ff @(posedge operand_clock[3])
    weight_operand[62:36] <= weights[62:36];

  // PRODUCTS
  logic [4:0]  group_clock;
  logic [22:0] product [7];

  for (genvar group = 0; group < 5; group++) begin : g_group
    trr_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (group_clock[group])
    );
  end

  for (genvar tap = 0; tap < 7; tap++) begin : g_tap
    logic [22:0] held;

    always_ff @(posedge group_clock[tap / 2])
      held <= pixel_operand[tap] * weight_operand[9*tap +: 9];

    assign product[tap] = held;
  end

  // PARTIAL SUMS
  logic [22:0] partial_low;
  logic [22:0] partial_high;

  always_ff @(posedge group_clock[3])
    partial_low <= product[0] + product[1] + product[2] + product[3] + 23'd256;

  always_ff @(posedge group_clock[4])
    partial_high <= product[4] + product[5] + product[6];

  // RESULT AND SATURATION
  logic [22:0] total;

  assign total = partial_low + partial_high;

  always_ff @(posedge group_clock[4])
    result <= (total[22:21] != 2'd0) ? 12'd4095 : total[20:9];

endmodule
