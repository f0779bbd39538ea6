// Seven-tap vertical multiply-accumulate for one pixel of a beat.
module trr_vertical_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [83:0] taps,           // tap j in [12j+11:12j], tap 6 is the input line
  input  logic [62:0] weights,        // tap j in [9j+8:9j]
  output logic [13:0] result          // 13.1 format
);

  // OPERANDS
  // Pixels and weights are registered beside the multipliers, so the half
  // select and the weight broadcast stay out of the product stage.
  logic [3:0]  operand_clock;
  logic [83:0] pixel_operand;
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
    pixel_operand[47:0] <= taps[47:0];

  always_ff @(posedge operand_clock[1])
    pixel_operand[83:48] <= taps[83:48];

  always_ff @(posedge operand_clock[2])
    weight_operand[35:0] <= weights[35:0];

  always_ff @(posedge operand_clock[3])
    weight_operand[62:36] <= weights[62:36];

  // PRODUCTS
  logic [3:0]  group_clock;
  logic [20:0] product [7];

  for (genvar group = 0; group < 4; group++) begin : g_group
    trr_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (group_clock[group])
    );
  end

  for (genvar tap = 0; tap < 7; tap++) begin : g_tap
    logic [20:0] held;

    always_ff @(posedge group_clock[tap / 3])
      held <= pixel_operand[12*tap +: 12] * weight_operand[9*tap +: 9];

    assign product[tap] = held;
  end

  // PARTIAL SUMS
  // The weights of a kernel sum to at most 259, so 21 bits hold every sum.
  logic [20:0] partial_low;
  logic [20:0] partial_high;

  always_ff @(posedge group_clock[2])
    partial_low <= product[0] + product[1] + product[2] + product[3] + 21'd64;

  always_ff @(posedge group_clock[3])
    partial_high <= product[4] + product[5] + product[6];

  // RESULT
  logic [20:0] total;

  assign total = partial_low + partial_high;

  always_ff @(posedge group_clock[3])
    result <= total[20:7];

endmodule
